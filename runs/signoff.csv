name,figure,value
cme_channel,bench_cycles,9671
cme_channel,bench_descriptors_per_cycle,0.486
cme_channel,bench_line_rate_from_ns,1374.4
cme_channel,bench_line_rate_to_ns,10974.4
cme_channel,cell_area_um2,4968.72
cme_channel,core_area_um2,14375.3
cme_channel,die_area_um2,14929.3
cme_channel,excepted_endpoints,266
cme_channel,exceptions,9
cme_channel,hold_slack_ns,0.005191
cme_channel,max_delays_ns,1.25
cme_channel,period_ns,1.25
cme_channel,power_mw,26.3585
cme_channel,setup_slack_ns,0.027898
cme_channel,synth_cells,29294
cme_channel,timed_endpoints,24024
cme_channel,wire_length_um,216001
cme_channel_850,bench_cycles,10228
cme_channel_850,bench_descriptors_per_cycle,0.457
cme_channel_850,bench_line_rate_from_ns,1374.7
cme_channel_850,bench_line_rate_to_ns,10974.7
cme_channel_850,cell_area_um2,5003.43
cme_channel_850,core_area_um2,14375.3
cme_channel_850,die_area_um2,14929.3
cme_channel_850,excepted_endpoints,266
cme_channel_850,exceptions,9
cme_channel_850,hold_slack_ns,0.00512
cme_channel_850,max_delays_ns,1.176
cme_channel_850,period_ns,1.176
cme_channel_850,power_mw,27.7974
cme_channel_850,setup_slack_ns,0.006367
cme_channel_850,synth_cells,29294
cme_channel_850,timed_endpoints,24024
cme_channel_850,wire_length_um,217792
cme_top,bench_cycles,10188
cme_top,bench_descriptors_per_cycle,1.884
cme_top,cell_area_um2,8204.14
cme_top,core_area_um2,94117.1
cme_top,die_area_um2,95533.1
cme_top,excepted_endpoints,20
cme_top,exceptions,5
cme_top,hold_slack_ns,0.00378
cme_top,max_delays_ns,1.25
cme_top,period_ns,1.25
cme_top,power_mw,132.171
cme_top,setup_slack_ns,0.006226
cme_top,synth_cells,45169
cme_top,timed_endpoints,45848
cme_top,wire_length_um,563106
cme_top_850,bench_cycles,10625
cme_top_850,bench_descriptors_per_cycle,1.84
cme_top_850,cell_area_um2,8268.96
cme_top_850,core_area_um2,94117.1
cme_top_850,die_area_um2,95533.1
cme_top_850,excepted_endpoints,20
cme_top_850,exceptions,5
cme_top_850,hold_slack_ns,0.005075
cme_top_850,max_delays_ns,1.176
cme_top_850,period_ns,1.176
cme_top_850,power_mw,139.248
cme_top_850,setup_slack_ns,0.00681
cme_top_850,synth_cells,45169
cme_top_850,timed_endpoints,45848
cme_top_850,wire_length_um,563639
cme_top_850_eco,bench_cycles,10625
cme_top_850_eco,bench_descriptors_per_cycle,1.84
cme_top_850_eco,cell_area_um2,8078.63
cme_top_850_eco,core_area_um2,94117.1
cme_top_850_eco,die_area_um2,95533.1
cme_top_850_eco,excepted_endpoints,20
cme_top_850_eco,exceptions,5
cme_top_850_eco,hold_slack_ns,0.005156
cme_top_850_eco,max_delays_ns,1.176
cme_top_850_eco,period_ns,1.176
cme_top_850_eco,power_mw,138.531
cme_top_850_eco,setup_slack_ns,0.006324
cme_top_850_eco,synth_cells,46463
cme_top_850_eco,timed_endpoints,45556
cme_top_850_eco,wire_length_um,540959
cme_top_eco,bench_cycles,10188
cme_top_eco,bench_descriptors_per_cycle,1.884
cme_top_eco,cell_area_um2,8061.33
cme_top_eco,core_area_um2,94117.1
cme_top_eco,die_area_um2,95533.1
cme_top_eco,excepted_endpoints,20
cme_top_eco,exceptions,5
cme_top_eco,hold_slack_ns,0.005116
cme_top_eco,max_delays_ns,1.25
cme_top_eco,period_ns,1.25
cme_top_eco,power_mw,131.546
cme_top_eco,setup_slack_ns,0.007924
cme_top_eco,synth_cells,46463
cme_top_eco,timed_endpoints,45556
cme_top_eco,wire_length_um,535774
