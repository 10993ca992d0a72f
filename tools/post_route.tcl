# repair on extracted wires after detailed routing, which routes and extracts again and keeps only the rounds that gain
# The router's extraction reads the clock nets with less resistance than the final extraction and sign-off, and
# timed the partition 0.03 ns better than they do, so the repair aims 0.05 ns past zero. -all_gains routes a
# round for any gain and, at the end of a narrow miss, moves the clocks of late registers.
repair_routed_timing -setup_margin 0.05 -hold_margin $hold_margin -all_gains \
    -extract_args [list -ext_model_file $repair_rules] \
    -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin]
