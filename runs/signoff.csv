name,figure,value
kirtle_npa,bench_solve_cycles,3782
kirtle_npa,bench_vector_shortfall,0
kirtle_npa,cell_area_um2,6578.45
kirtle_npa,core_area_um2,15376.8
kirtle_npa,die_area_um2,16476
kirtle_npa,excepted_endpoints,226
kirtle_npa,exceptions,13
kirtle_npa,hold_slack_ns,0.007432
kirtle_npa,max_delays_ns,0.909
kirtle_npa,multicycles,1
kirtle_npa,period_ns,0.909
kirtle_npa,power_mw,87.63
kirtle_npa,setup_slack_ns,0.029675
kirtle_npa,synth_cells,37543
kirtle_npa,timed_endpoints,42107
kirtle_npa,wire_length_um,260217
kirtle_npa_1200,bench_solve_cycles,3782
kirtle_npa_1200,bench_vector_shortfall,0
kirtle_npa_1200,cell_area_um2,6693.93
kirtle_npa_1200,core_area_um2,15376.8
kirtle_npa_1200,die_area_um2,16476
kirtle_npa_1200,excepted_endpoints,226
kirtle_npa_1200,exceptions,13
kirtle_npa_1200,hold_slack_ns,0.007454
kirtle_npa_1200,max_delays_ns,0.833
kirtle_npa_1200,multicycles,1
kirtle_npa_1200,period_ns,0.833
kirtle_npa_1200,power_mw,95.9003
kirtle_npa_1200,setup_slack_ns,0.020257
kirtle_npa_1200,synth_cells,39279
kirtle_npa_1200,timed_endpoints,42112
kirtle_npa_1200,wire_length_um,268706
kirtle_npa_compact,bench_solve_cycles,3782
kirtle_npa_compact,bench_vector_shortfall,0
kirtle_npa_compact,cell_area_um2,6269.12
kirtle_npa_compact,core_area_um2,13398.2
kirtle_npa_compact,die_area_um2,14425.6
kirtle_npa_compact,excepted_endpoints,226
kirtle_npa_compact,exceptions,13
kirtle_npa_compact,hold_slack_ns,0.005322
kirtle_npa_compact,max_delays_ns,0.909
kirtle_npa_compact,multicycles,1
kirtle_npa_compact,period_ns,0.909
kirtle_npa_compact,power_mw,85.1517
kirtle_npa_compact,setup_slack_ns,0.017298
kirtle_npa_compact,synth_cells,35151
kirtle_npa_compact,timed_endpoints,42178
kirtle_npa_compact,wire_length_um,257366
kirtle_npa_eco1,bench_solve_cycles,3782
kirtle_npa_eco1,bench_vector_shortfall,0
kirtle_npa_eco1,cell_area_um2,6576.75
kirtle_npa_eco1,core_area_um2,15376.8
kirtle_npa_eco1,die_area_um2,16476
kirtle_npa_eco1,excepted_endpoints,226
kirtle_npa_eco1,exceptions,13
kirtle_npa_eco1,hold_slack_ns,0.005738
kirtle_npa_eco1,max_delays_ns,0.909
kirtle_npa_eco1,multicycles,1
kirtle_npa_eco1,period_ns,0.909
kirtle_npa_eco1,power_mw,87.9504
kirtle_npa_eco1,setup_slack_ns,0.02637
kirtle_npa_eco1,synth_cells,37475
kirtle_npa_eco1,timed_endpoints,42112
kirtle_npa_eco1,wire_length_um,265054
kirtle_npa_lp,bench_solve_cycles,3782
kirtle_npa_lp,bench_vector_shortfall,0
kirtle_npa_lp,cell_area_um2,6358.85
kirtle_npa_lp,core_area_um2,15376.8
kirtle_npa_lp,die_area_um2,16476
kirtle_npa_lp,excepted_endpoints,222
kirtle_npa_lp,exceptions,13
kirtle_npa_lp,hold_slack_ns,0.006922
kirtle_npa_lp,max_delays_ns,0.909
kirtle_npa_lp,multicycles,1
kirtle_npa_lp,period_ns,0.909
kirtle_npa_lp,power_mw,85.3957
kirtle_npa_lp,setup_slack_ns,0.020669
kirtle_npa_lp,synth_cells,35151
kirtle_npa_lp,timed_endpoints,42178
kirtle_npa_lp,wire_length_um,259305
kirtle_npa_lpr,bench_solve_cycles,3782
kirtle_npa_lpr,bench_vector_shortfall,0
kirtle_npa_lpr,cell_area_um2,6284.74
kirtle_npa_lpr,core_area_um2,15376.8
kirtle_npa_lpr,die_area_um2,16476
kirtle_npa_lpr,excepted_endpoints,222
kirtle_npa_lpr,exceptions,13
kirtle_npa_lpr,hold_slack_ns,0.007341
kirtle_npa_lpr,max_delays_ns,0.909
kirtle_npa_lpr,multicycles,1
kirtle_npa_lpr,period_ns,0.909
kirtle_npa_lpr,power_mw,85.203
kirtle_npa_lpr,setup_slack_ns,0.019111
kirtle_npa_lpr,synth_cells,35151
kirtle_npa_lpr,timed_endpoints,42178
kirtle_npa_lpr,wire_length_um,258080
kirtle_npa_regfile,bench_solve_cycles,3782
kirtle_npa_regfile,bench_vector_shortfall,0
kirtle_npa_regfile,cell_area_um2,6316.44
kirtle_npa_regfile,core_area_um2,15376.8
kirtle_npa_regfile,die_area_um2,16476
kirtle_npa_regfile,excepted_endpoints,226
kirtle_npa_regfile,exceptions,13
kirtle_npa_regfile,hold_slack_ns,0.005066
kirtle_npa_regfile,max_delays_ns,0.909
kirtle_npa_regfile,multicycles,1
kirtle_npa_regfile,period_ns,0.909
kirtle_npa_regfile,power_mw,88.7479
kirtle_npa_regfile,setup_slack_ns,0.021578
kirtle_npa_regfile,synth_cells,35616
kirtle_npa_regfile,timed_endpoints,42192
kirtle_npa_regfile,wire_length_um,262029
