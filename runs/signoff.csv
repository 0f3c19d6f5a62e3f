name,figure,value
hsc,bench_block_cycles,26836
hsc,bench_line_cycles,429525
hsc,cell_area_um2,489686
hsc,core_area_um2,8.8228e+06
hsc,die_area_um2,8.9536e+06
hsc,excepted_endpoints,142
hsc,exceptions,15
hsc,hold_slack_ns,0.023401
hsc,max_delays_ns,12.5
hsc,period_ns,12.5
hsc,power_mw,128.853
hsc,setup_slack_ns,0.108747
hsc,synth_cells,35467
hsc,timed_endpoints,25270
hsc,wire_length_um,2.84634e+06
