name,figure,value
smse,bench_block_cycles,41
smse,cell_area_um2,17415.2
smse,core_area_um2,57319.7
smse,die_area_um2,58369.3
smse,excepted_endpoints,2592
smse,exceptions,12
smse,hold_slack_ns,0.00775
smse,max_delays_ns,11.909
smse,period_ns,0.909
smse,power_mw,237.502
smse,setup_slack_ns,0.047113
smse,synth_cells,94280
smse,timed_endpoints,112491
smse,wire_length_um,1.28989e+06
