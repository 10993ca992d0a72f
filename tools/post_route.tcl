# repair on extracted wires after detailed routing, which routes and extracts again and keeps only the rounds that gain
# It aims past zero by the routed setup margin of the flow's settings. -all_gains routes a round for any gain
# and, at the end of a narrow miss, moves the clocks of late registers.
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $hold_margin -all_gains \
    -extract_args [list -ext_model_file $repair_rules] \
    -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin]
