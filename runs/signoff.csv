name,figure,value
nsb_beam,bench_clocks_per_bin,2
nsb_beam,bench_null_shortfall_db,-13.13
nsb_beam,bench_solve_clocks,988
nsb_beam,cell_area_um2,771445
nsb_beam,core_area_um2,1.42354e+06
nsb_beam,die_area_um2,1.45607e+06
nsb_beam,excepted_endpoints,0
nsb_beam,exceptions,4
nsb_beam,hold_slack_ns,0.092281
nsb_beam,period_ns,6.666
nsb_beam,power_mw,50.5267
nsb_beam,setup_slack_ns,-0.040225
nsb_beam,synth_cells,42879
nsb_beam,timed_endpoints,20874
nsb_beam,wire_length_um,2.58822e+06
nsb_top,bench_clocks_per_bin,2
nsb_top,bench_null_shortfall_db,-13.13
nsb_top,bench_solve_clocks,988
nsb_top,cell_area_um2,1.10005e+06
nsb_top,core_area_um2,1.81961e+06
nsb_top,die_area_um2,7.84097e+06
nsb_top,excepted_endpoints,582
nsb_top,exceptions,15
nsb_top,hold_slack_ns,0.097758
nsb_top,max_delays_ns,6.666
nsb_top,period_ns,6.666
nsb_top,power_mw,278.401
nsb_top,setup_slack_ns,-0.261462
nsb_top,synth_cells,55395
nsb_top,timed_endpoints,35656
nsb_top,wire_length_um,5.12296e+06
