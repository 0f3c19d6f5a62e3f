name,figure,value
hsc,bench_block_cycles,26836
hsc,bench_line_cycles,429525
hsc,cell_area_um2,464265
hsc,core_area_um2,8.8228e+06
hsc,die_area_um2,8.9536e+06
hsc,excepted_endpoints,142
hsc,exceptions,15
hsc,hold_slack_ns,0.036108
hsc,max_delays_ns,12.5
hsc,period_ns,12.5
hsc,power_mw,98.3306
hsc,setup_slack_ns,0.136248
hsc,synth_cells,35512
hsc,timed_endpoints,25630
hsc,wire_length_um,2.90981e+06
