name,figure,value
cme_channel,bench_cycles,6728
cme_channel,bench_descriptors_per_cycle,1.882
cme_channel,cell_area_um2,4762.56
cme_channel,core_area_um2,14375.3
cme_channel,die_area_um2,14929.3
cme_channel,excepted_endpoints,266
cme_channel,exceptions,9
cme_channel,hold_slack_ns,-0.122786
cme_channel,max_delays_ns,1.25
cme_channel,period_ns,1.25
cme_channel,power_mw,25.8381
cme_channel,setup_slack_ns,0.019031
cme_channel,synth_cells,29294
cme_channel,timed_endpoints,12626
cme_channel,wire_length_um,185230
