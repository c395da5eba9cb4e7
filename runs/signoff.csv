name,figure,value
coltsfoot_cmp,bench_tile_cycles,128
coltsfoot_cmp,cell_area_um2,590396
coltsfoot_cmp,core_area_um2,5.87194e+06
coltsfoot_cmp,die_area_um2,5.9858e+06
coltsfoot_cmp,excepted_endpoints,1174
coltsfoot_cmp,exceptions,22
coltsfoot_cmp,hold_slack_ns,0.05737
coltsfoot_cmp,max_delays_ns,6
coltsfoot_cmp,period_ns,12.345
coltsfoot_cmp,power_mw,137.198
coltsfoot_cmp,setup_slack_ns,0.534556
coltsfoot_cmp,synth_cells,39839
coltsfoot_cmp,timed_endpoints,42245
coltsfoot_cmp,wire_length_um,3.41632e+06
