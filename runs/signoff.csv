name,figure,value
smse,bench_block_cycles,41
smse,cell_area_um2,17253.6
smse,core_area_um2,58042.3
smse,die_area_um2,59098.4
smse,excepted_endpoints,2574
smse,exceptions,12
smse,hold_slack_ns,0.007334
smse,max_delays_ns,11.909
smse,period_ns,0.909
smse,power_mw,236.444
smse,setup_slack_ns,0.022543
smse,synth_cells,94777
smse,timed_endpoints,112493
smse,wire_length_um,1.30128e+06
smse_1200,bench_block_cycles,41
smse_1200,cell_area_um2,16916
smse_1200,core_area_um2,58042.3
smse_1200,die_area_um2,59098.4
smse_1200,excepted_endpoints,2572
smse_1200,exceptions,12
smse_1200,hold_slack_ns,0.006642
smse_1200,max_delays_ns,11.833
smse_1200,period_ns,0.833
smse_1200,power_mw,259.323
smse_1200,setup_slack_ns,0.007959
smse_1200,synth_cells,91548
smse_1200,timed_endpoints,111847
smse_1200,wire_length_um,1.31679e+06
smse_eco1,bench_block_cycles,41
smse_eco1,cell_area_um2,17462.7
smse_eco1,core_area_um2,58042.3
smse_eco1,die_area_um2,59098.4
smse_eco1,eco_cells_added_or_moved,278
smse_eco1,excepted_endpoints,2574
smse_eco1,exceptions,12
smse_eco1,hold_slack_ns,0.00713
smse_eco1,max_delays_ns,11.909
smse_eco1,period_ns,0.909
smse_eco1,power_mw,237.566
smse_eco1,setup_slack_ns,0.023389
smse_eco1,synth_cells,94954
smse_eco1,timed_endpoints,112634
smse_eco1,wire_length_um,1.32997e+06
smse_eco2,bench_block_cycles,41
smse_eco2,cell_area_um2,17469.1
smse_eco2,core_area_um2,58042.3
smse_eco2,die_area_um2,59098.4
smse_eco2,eco_cells_added_or_moved,78
smse_eco2,excepted_endpoints,2574
smse_eco2,exceptions,12
smse_eco2,hold_slack_ns,0.007837
smse_eco2,max_delays_ns,11.909
smse_eco2,period_ns,0.909
smse_eco2,power_mw,237.576
smse_eco2,setup_slack_ns,0.023388
smse_eco2,synth_cells,95376
smse_eco2,timed_endpoints,112644
smse_eco2,wire_length_um,1.33077e+06
smse_eco3,bench_block_cycles,41
smse_eco3,cell_area_um2,17293.8
smse_eco3,core_area_um2,58042.3
smse_eco3,die_area_um2,59098.4
smse_eco3,eco_cells_added_or_moved,0
smse_eco3,excepted_endpoints,2574
smse_eco3,exceptions,12
smse_eco3,hold_slack_ns,0.007203
smse_eco3,max_delays_ns,11.909
smse_eco3,period_ns,0.909
smse_eco3,power_mw,236.494
smse_eco3,setup_slack_ns,0.01958
smse_eco3,synth_cells,95532
smse_eco3,timed_endpoints,112617
smse_eco3,wire_length_um,1.30722e+06
