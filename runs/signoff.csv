name,figure,value
nsb_beam,bench_clocks_per_bin,2
nsb_beam,bench_null_shortfall_db,-13.13
nsb_beam,bench_solve_clocks,988
nsb_beam,cell_area_um2,773236
nsb_beam,core_area_um2,1.42354e+06
nsb_beam,die_area_um2,1.45607e+06
nsb_beam,excepted_endpoints,0
nsb_beam,exceptions,4
nsb_beam,hold_slack_ns,0.073152
nsb_beam,period_ns,6.666
nsb_beam,power_mw,50.471
nsb_beam,setup_slack_ns,0.07374
nsb_beam,synth_cells,42944
nsb_beam,timed_endpoints,20978
nsb_beam,wire_length_um,2.58452e+06
nsb_top,bench_clocks_per_bin,2
nsb_top,bench_null_shortfall_db,-13.13
nsb_top,bench_solve_clocks,988
nsb_top,cell_area_um2,1.10531e+06
nsb_top,core_area_um2,1.8083e+06
nsb_top,die_area_um2,7.82963e+06
nsb_top,excepted_endpoints,582
nsb_top,exceptions,15
nsb_top,hold_slack_ns,0.098785
nsb_top,max_delays_ns,6.666
nsb_top,period_ns,6.666
nsb_top,power_mw,77.2206
nsb_top,setup_slack_ns,0.041267
nsb_top,synth_cells,54674
nsb_top,timed_endpoints,35656
nsb_top,wire_length_um,5.23668e+06
