name,figure,value
nsb_beam,bench_clocks_per_bin,2
nsb_beam,bench_null_shortfall_db,-9.69
nsb_beam,bench_solve_clocks,988
nsb_beam,cell_area_um2,775944
nsb_beam,core_area_um2,1.28108e+06
nsb_beam,die_area_um2,1.30165e+06
nsb_beam,excepted_endpoints,0
nsb_beam,exceptions,4
nsb_beam,hold_slack_ns,0.059793
nsb_beam,period_ns,6.666
nsb_beam,power_mw,41.8447
nsb_beam,setup_slack_ns,0.054147
nsb_beam,synth_cells,42254
nsb_beam,timed_endpoints,21576
nsb_beam,wire_length_um,2.25453e+06
nsb_top,bench_clocks_per_bin,2
nsb_top,bench_null_shortfall_db,-9.69
nsb_top,bench_solve_clocks,988
nsb_top,cell_area_um2,1.17097e+06
nsb_top,core_area_um2,1.6399e+06
nsb_top,die_area_um2,6.98334e+06
nsb_top,excepted_endpoints,584
nsb_top,exceptions,15
nsb_top,hold_slack_ns,0.111702
nsb_top,max_delays_ns,6.666
nsb_top,period_ns,6.666
nsb_top,power_mw,222.168
nsb_top,setup_slack_ns,0.062458
nsb_top,synth_cells,59372
nsb_top,timed_endpoints,37285
nsb_top,wire_length_um,4.93771e+06
nsb_top_eco2,bench_clocks_per_bin,2
nsb_top_eco2,bench_null_shortfall_db,-9.76
nsb_top_eco2,bench_solve_clocks,988
nsb_top_eco2,cell_area_um2,1.10013e+06
nsb_top_eco2,core_area_um2,1.55487e+06
nsb_top_eco2,die_area_um2,6.89803e+06
nsb_top_eco2,excepted_endpoints,582
nsb_top_eco2,exceptions,15
nsb_top_eco2,hold_slack_ns,0.064146
nsb_top_eco2,max_delays_ns,6.666
nsb_top_eco2,period_ns,6.666
nsb_top_eco2,power_mw,267.737
nsb_top_eco2,setup_slack_ns,0.154503
nsb_top_eco2,synth_cells,54824
nsb_top_eco2,timed_endpoints,35829
nsb_top_eco2,wire_length_um,5.13669e+06
