# Repairs keep every port's own buffer, which sign-off asks for, since a round at the top took the buffer of
# rst_link_n out.
set_opt_config -keep_port_buffers 1

# repair on extracted wires after detailed routing, which routes and extracts again and keeps only the rounds that gain
# It aims past zero by the routed setup margin of the flow's settings. -all_gains routes a round for any gain
# and, at the end of a narrow miss, moves the clocks of late registers.
proc routed_repair {} {
    global routed_setup_margin hold_margin repair_rules slew_margin cap_margin
    repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $hold_margin -all_gains \
        -extract_args [list -ext_model_file $repair_rules] \
        -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin]
}
routed_repair

# downsizing, where the settings ask for it
# Cells on paths with slack above the floor take smaller sizes, the changed cells are placed and routed again, and
# the repair then takes back any path that the new wires left under the routed margin. The session's own
# extraction reads setup about 0.13 ns better than the repair's, so the floor is held in that session's terms.
if {$downsize} {
    set block [ord::get_db_block]
    set sizes {}
    foreach inst [$block getInsts] { dict set sizes [$inst getName] [[$inst getMaster] getName] }
    extract_parasitics -ext_model_file $repair_rules
    remove_fillers
    global_route -start_incremental
    repair_timing -recover_power 100 -setup_margin $downsize_floor -hold_margin $hold_margin
    set smaller 0
    set larger 0
    foreach inst [$block getInsts] {
        if {![dict exists $sizes [$inst getName]]} continue
        set before [[ord::get_db] findMaster [dict get $sizes [$inst getName]]]
        if {$before eq [$inst getMaster]} continue
        if {[[$inst getMaster] getWidth] < [$before getWidth]} { incr smaller } else { incr larger }
    }
    puts "downsize: $smaller cells smaller, $larger larger"
    detailed_placement
    global_route -end_incremental
    filler_placement $filler_cells
    global_connect
    detailed_route -output_drc $build/reports/10_routed.drc.rpt -verbose 1
    routed_repair
}
