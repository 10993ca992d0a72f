source flow/open.tcl
open_stage 6_scan_chains

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
# scan_en and scan_mode are held by case analysis, yet get their buffer trees too
repair_design -case_ports
detailed_placement

# setup repair on placed wires
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
file mkdir $build/reports
set report $build/reports/7_placed.timing.txt
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 > $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_clock_slacks $build/reports/7_placed.slack.txt

save_stage 7_placed
write_def $build/7_placed.def
