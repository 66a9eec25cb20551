name,figure,value
cme_channel,bench_cycles,6728
cme_channel,bench_descriptors_per_cycle,1.882
cme_channel,cell_area_um2,5027.34
cme_channel,core_area_um2,14375.3
cme_channel,die_area_um2,14929.3
cme_channel,excepted_endpoints,266
cme_channel,exceptions,9
cme_channel,hold_slack_ns,0.000544
cme_channel,max_delays_ns,1.25
cme_channel,period_ns,1.25
cme_channel,power_mw,26.0018
cme_channel,setup_slack_ns,0.010971
cme_channel,synth_cells,29294
cme_channel,timed_endpoints,23952
cme_channel,wire_length_um,198371
