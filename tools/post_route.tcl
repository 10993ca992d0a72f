# repair on extracted wires after detailed routing, which routes and extracts again and keeps only the rounds that gain
repair_routed_timing -setup_margin 0.02 -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin]
