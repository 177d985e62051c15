name,figure,value
smse,bench_block_cycles,41
smse,cell_area_um2,18070.2
smse,core_area_um2,58042.3
smse,die_area_um2,59098.4
smse,excepted_endpoints,2592
smse,exceptions,12
smse,hold_slack_ns,0.007456
smse,max_delays_ns,11.909
smse,period_ns,0.909
smse,power_mw,238.876
smse,setup_slack_ns,0.027676
smse,synth_cells,98922
smse,timed_endpoints,112493
smse,wire_length_um,1.34519e+06
