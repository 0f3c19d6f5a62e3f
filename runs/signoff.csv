name,figure,value
hsc,bench_block_cycles,26836
hsc,cell_area_um2,495508
hsc,core_area_um2,8.59618e+06
hsc,die_area_um2,8.7242e+06
hsc,excepted_endpoints,2178
hsc,exceptions,16
hsc,hold_slack_ns,-0.121558
hsc,max_delays_ns,12.5
hsc,period_ns,12.5
hsc,power_mw,123.612
hsc,setup_slack_ns,-2.12897
hsc,synth_cells,35236
hsc,timed_endpoints,25748
hsc,wire_length_um,3.33187e+06
