source flow/open.tcl
set corners {slow_1p08V_125C fast_1p32V_m40C}
open_stage 9_clock_tree
read_built_constraints

set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $build/reports

# antennas at the partitions' edges
# The partition's view carries no antenna figures, so a diode stands beside each partition input pin and
# beside each gate that a partition output drives.
if {$level eq "nsb_top"} {
    set diode [$db findMaster $diode_cell]
    set diodes 0
    proc add_diode {net x y} {
        global block diode diodes
        set inst [odb::dbInst_create $block $diode partition_diode_$diodes]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        incr diodes
    }
    foreach beam [$block getInsts] {
        if {[[$beam getMaster] getName] ne $partition} continue
        foreach iterm [$beam getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal]} {
                set box [$iterm getBBox]
                add_diode $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
                continue
            }
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[$load getInst] getMaster] eq [$beam getMaster]} continue
                lassign [[$load getInst] getLocation] x y
                add_diode $net $x $y
            }
        }
    }
    puts "route: $diodes diodes at the partitions' pins"
    global_connect
    detailed_placement
}

# global route, with electrical and timing repair on its wires
dict for {layer adjustment} $route_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
global_route -allow_congestion -congestion_report_file $build/reports/10_routed.congestion.rpt
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $hold_margin
# delay cells that hold no longer needs, then setup again, and hold for what that changed
if {[remove_surplus_delay_cells $surplus_hold_floor $tree_setup_margin]} {
    repair_timing -setup -setup_margin $tree_setup_margin
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
global_route -allow_congestion -congestion_report_file $build/reports/10_routed.congestion.rpt -verbose

# antennas, fill and detailed route
repair_antennas $diode_cell -ratio_margin $antenna_margin
detailed_placement
filler_placement $filler_cells
global_connect
check_placement -verbose
detailed_route -output_drc $build/reports/10_routed.drc.rpt -verbose 1
# The router's report holds one entry a violation. A call that leaves violations over the band's SRAMs is
# followed by up to two more, which go on from its wires.
proc route_violations {report} { regexp -all -line {^\s*violation type:} [read_file $report] }
for {set call 1} {$call < 3 && [route_violations $build/reports/10_routed.drc.rpt] > 0} {incr call} {
    detailed_route -output_drc $build/reports/10_routed.drc.rpt -verbose 1
}

# repair on the extracted layout, where the router's tool has its own step for it
# It extracts once for both corners, with the slow corner's capacitance, so setup reads as at sign-off and
# hold at the fast corner a little better.
set repair_rules [corner_rules slow_1p08V_125C]
if {[info exists ::env(POST_ROUTE_HOOK)]} { source $::env(POST_ROUTE_HOOK) }

save_stage 10_routed
