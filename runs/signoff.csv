name,figure,value
smse,bench_block_cycles,41
smse,cell_area_um2,17433.1
smse,core_area_um2,58042.3
smse,die_area_um2,59098.4
smse,excepted_endpoints,2572
smse,exceptions,12
smse,hold_slack_ns,0.006109
smse,max_delays_ns,11.909
smse,period_ns,0.909
smse,power_mw,236.564
smse,setup_slack_ns,0.014507
smse,synth_cells,94777
smse,timed_endpoints,112493
smse,wire_length_um,1.29267e+06
smse_eco1,bench_block_cycles,41
smse_eco1,cell_area_um2,17464.9
smse_eco1,core_area_um2,58042.3
smse_eco1,die_area_um2,59098.4
smse_eco1,eco_cells_added_or_moved,256
smse_eco1,excepted_endpoints,2572
smse_eco1,exceptions,12
smse_eco1,hold_slack_ns,0.006109
smse_eco1,max_delays_ns,11.909
smse_eco1,period_ns,0.909
smse_eco1,power_mw,236.609
smse_eco1,setup_slack_ns,0.014507
smse_eco1,synth_cells,96192
smse_eco1,timed_endpoints,112573
smse_eco1,wire_length_um,1.29694e+06
smse_eco2,bench_block_cycles,41
smse_eco2,cell_area_um2,17471
smse_eco2,core_area_um2,58042.3
smse_eco2,die_area_um2,59098.4
smse_eco2,eco_cells_added_or_moved,77
smse_eco2,excepted_endpoints,2572
smse_eco2,exceptions,12
smse_eco2,hold_slack_ns,0.006111
smse_eco2,max_delays_ns,11.909
smse_eco2,period_ns,0.909
smse_eco2,power_mw,236.617
smse_eco2,setup_slack_ns,0.014469
smse_eco2,synth_cells,100189
smse_eco2,timed_endpoints,112583
smse_eco2,wire_length_um,1.29765e+06
