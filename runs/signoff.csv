name,figure,value
nsb_beam,bench_clocks_per_bin,2
nsb_beam,bench_null_shortfall_db,-9.76
nsb_beam,bench_solve_clocks,988
nsb_beam,cell_area_um2,682519
nsb_beam,core_area_um2,1.28108e+06
nsb_beam,die_area_um2,1.30165e+06
nsb_beam,excepted_endpoints,0
nsb_beam,exceptions,4
nsb_beam,hold_slack_ns,0.060745
nsb_beam,period_ns,6.666
nsb_beam,power_mw,48.0313
nsb_beam,setup_slack_ns,0.306628
nsb_beam,synth_cells,36592
nsb_beam,timed_endpoints,19898
nsb_beam,wire_length_um,2.07196e+06
nsb_top,bench_clocks_per_bin,2
nsb_top,bench_null_shortfall_db,-9.76
nsb_top,bench_solve_clocks,988
nsb_top,cell_area_um2,1.06216e+06
nsb_top,core_area_um2,1.55487e+06
nsb_top,die_area_um2,6.89803e+06
nsb_top,excepted_endpoints,582
nsb_top,exceptions,15
nsb_top,hold_slack_ns,0.068117
nsb_top,max_delays_ns,6.666
nsb_top,period_ns,6.666
nsb_top,power_mw,267.625
nsb_top,setup_slack_ns,0.263125
nsb_top,synth_cells,54405
nsb_top,timed_endpoints,35656
nsb_top,wire_length_um,4.80957e+06
nsb_top_eco1,bench_clocks_per_bin,2
nsb_top_eco1,bench_null_shortfall_db,-9.76
nsb_top_eco1,bench_solve_clocks,988
nsb_top_eco1,cell_area_um2,1.06327e+06
nsb_top_eco1,core_area_um2,1.55487e+06
nsb_top_eco1,die_area_um2,6.89803e+06
nsb_top_eco1,excepted_endpoints,582
nsb_top_eco1,exceptions,15
nsb_top_eco1,hold_slack_ns,0.068235
nsb_top_eco1,max_delays_ns,6.666
nsb_top_eco1,period_ns,6.666
nsb_top_eco1,power_mw,266.804
nsb_top_eco1,setup_slack_ns,0.203975
nsb_top_eco1,synth_cells,54938
nsb_top_eco1,timed_endpoints,35672
nsb_top_eco1,wire_length_um,4.83402e+06
