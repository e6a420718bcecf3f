name,figure,value
kirtle_npa,bench_solve_cycles,3782
kirtle_npa,bench_vector_shortfall,0
kirtle_npa,cell_area_um2,6616.08
kirtle_npa,core_area_um2,15376.8
kirtle_npa,die_area_um2,16476
kirtle_npa,excepted_endpoints,226
kirtle_npa,exceptions,13
kirtle_npa,hold_slack_ns,0.006084
kirtle_npa,max_delays_ns,0.909
kirtle_npa,multicycles,1
kirtle_npa,period_ns,0.909
kirtle_npa,power_mw,87.8104
kirtle_npa,setup_slack_ns,0.024356
kirtle_npa,synth_cells,37580
kirtle_npa,timed_endpoints,42152
kirtle_npa,wire_length_um,265277
kirtle_npa_1200,bench_solve_cycles,3782
kirtle_npa_1200,bench_vector_shortfall,0
kirtle_npa_1200,cell_area_um2,6720.52
kirtle_npa_1200,core_area_um2,15376.8
kirtle_npa_1200,die_area_um2,16476
kirtle_npa_1200,excepted_endpoints,226
kirtle_npa_1200,exceptions,13
kirtle_npa_1200,hold_slack_ns,0.001124
kirtle_npa_1200,max_delays_ns,0.833
kirtle_npa_1200,multicycles,1
kirtle_npa_1200,period_ns,0.833
kirtle_npa_1200,power_mw,96.0332
kirtle_npa_1200,setup_slack_ns,0.027749
kirtle_npa_1200,synth_cells,39429
kirtle_npa_1200,timed_endpoints,42157
kirtle_npa_1200,wire_length_um,264288
kirtle_npa_compact,bench_solve_cycles,3782
kirtle_npa_compact,bench_vector_shortfall,0
kirtle_npa_compact,cell_area_um2,6312.22
kirtle_npa_compact,core_area_um2,13398.2
kirtle_npa_compact,die_area_um2,14425.6
kirtle_npa_compact,excepted_endpoints,226
kirtle_npa_compact,exceptions,13
kirtle_npa_compact,hold_slack_ns,0.007412
kirtle_npa_compact,max_delays_ns,0.909
kirtle_npa_compact,multicycles,1
kirtle_npa_compact,period_ns,0.909
kirtle_npa_compact,power_mw,85.232
kirtle_npa_compact,setup_slack_ns,0.019755
kirtle_npa_compact,synth_cells,35687
kirtle_npa_compact,timed_endpoints,42223
kirtle_npa_compact,wire_length_um,256676
kirtle_npa_eco1,bench_solve_cycles,3782
kirtle_npa_eco1,bench_vector_shortfall,0
kirtle_npa_eco1,cell_area_um2,6558.97
kirtle_npa_eco1,core_area_um2,15376.8
kirtle_npa_eco1,die_area_um2,16476
kirtle_npa_eco1,excepted_endpoints,226
kirtle_npa_eco1,exceptions,13
kirtle_npa_eco1,hold_slack_ns,0.007701
kirtle_npa_eco1,max_delays_ns,0.909
kirtle_npa_eco1,multicycles,1
kirtle_npa_eco1,period_ns,0.909
kirtle_npa_eco1,power_mw,87.7989
kirtle_npa_eco1,setup_slack_ns,0.023027
kirtle_npa_eco1,synth_cells,37751
kirtle_npa_eco1,timed_endpoints,42087
kirtle_npa_eco1,wire_length_um,263458
kirtle_npa_lp,bench_solve_cycles,3782
kirtle_npa_lp,bench_vector_shortfall,0
kirtle_npa_lp,cell_area_um2,6411.72
kirtle_npa_lp,core_area_um2,15376.8
kirtle_npa_lp,die_area_um2,16476
kirtle_npa_lp,excepted_endpoints,226
kirtle_npa_lp,exceptions,13
kirtle_npa_lp,hold_slack_ns,0.004544
kirtle_npa_lp,max_delays_ns,0.909
kirtle_npa_lp,multicycles,1
kirtle_npa_lp,period_ns,0.909
kirtle_npa_lp,power_mw,85.6121
kirtle_npa_lp,setup_slack_ns,0.01881
kirtle_npa_lp,synth_cells,35687
kirtle_npa_lp,timed_endpoints,42223
kirtle_npa_lp,wire_length_um,262540
kirtle_npa_lpr,bench_solve_cycles,3782
kirtle_npa_lpr,bench_vector_shortfall,0
kirtle_npa_lpr,cell_area_um2,6330.15
kirtle_npa_lpr,core_area_um2,15376.8
kirtle_npa_lpr,die_area_um2,16476
kirtle_npa_lpr,excepted_endpoints,226
kirtle_npa_lpr,exceptions,13
kirtle_npa_lpr,hold_slack_ns,0.006114
kirtle_npa_lpr,max_delays_ns,0.909
kirtle_npa_lpr,multicycles,1
kirtle_npa_lpr,period_ns,0.909
kirtle_npa_lpr,power_mw,85.2875
kirtle_npa_lpr,setup_slack_ns,0.020052
kirtle_npa_lpr,synth_cells,35687
kirtle_npa_lpr,timed_endpoints,42223
kirtle_npa_lpr,wire_length_um,258527
kirtle_npa_regfile,bench_solve_cycles,3782
kirtle_npa_regfile,bench_vector_shortfall,0
kirtle_npa_regfile,cell_area_um2,6357.65
kirtle_npa_regfile,core_area_um2,15376.8
kirtle_npa_regfile,die_area_um2,16476
kirtle_npa_regfile,excepted_endpoints,226
kirtle_npa_regfile,exceptions,13
kirtle_npa_regfile,hold_slack_ns,0.000191
kirtle_npa_regfile,max_delays_ns,0.909
kirtle_npa_regfile,multicycles,1
kirtle_npa_regfile,period_ns,0.909
kirtle_npa_regfile,power_mw,89.0726
kirtle_npa_regfile,setup_slack_ns,0.018577
kirtle_npa_regfile,synth_cells,35651
kirtle_npa_regfile,timed_endpoints,42237
kirtle_npa_regfile,wire_length_um,262980
