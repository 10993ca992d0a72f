source flow/open.tcl
set corners {slow_1p08V_125C fast_1p32V_m40C}
# the functional constraints as sign-off reads them, with the built tree
set ::clock_tree_built 1
open_stage final
set_propagated_clock [all_clocks]

# timing on the extracted hand-off, each corner with its own capacitance
foreach corner $corners { read_spef -corner $corner $build/final.$corner.spef }
file mkdir $build/reports
set report $build/reports/final.timing.txt
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 1 -digits 3 >> $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_clock_slacks $build/reports/final.slack.txt
report_hold_slacks $build/reports/final.hold.txt
report_clock_tree $build/reports/final.clock.txt final.clock.txt
