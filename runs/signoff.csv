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
