source flow/open.tcl
set corners {slow_1p08V_125C fast_1p32V_m40C}
# the functional constraints as sign-off reads them, with the built tree
set ::clock_tree_built 1
open_stage 10_routed
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
file mkdir $build/reports
set spare_area [check_spares $build/spares.txt $build/reports/spares.final.txt]

# hand-off
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# router and wiring figures
# The router writes its report empty when no violation is left, so its last count in the log is read too.
set violations [regexp -all -line {^\s*violation type:} [read_file $build/reports/10_routed.drc.rpt]]
set counts [regexp -all -inline -line {Number of violations = (\d+)} [read_file $build/10_routed.log]]
if {![llength $counts]} { error "no violation count in $build/10_routed.log" }
set violations [expr {max($violations, [lindex $counts end])}]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
set wiring [check_wiring]
set antennas [check_antennas -report_file $build/reports/final.antenna.rpt]
set overflow {}
set log [read_file $build/10_routed.log]
set at [string last "Final congestion report" $log]
if {$at < 0 || ![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} [string range $log $at end] -> overflow]} {
    error "no final congestion report in $build/10_routed.log"
}
set out [open $build/reports/final.route.txt w]
puts $out "global_route_overflow $overflow"
puts $out "router_drc $violations"
puts $out "unrouted_nets $unrouted"
puts $out "wiring_faults $wiring"
puts $out "antenna_violations $antennas"
close $out

# area, with the hold buffers that repair added
set dbu [$block getDbUnitsPerMicron]
set hold_area 0.0
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set die [$block getDieArea]
set out [open $build/reports/final.area.txt w]
puts $out [format "die_um %.2f %.2f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $out [format "cell_area_um2 %.0f" [cell_area]]
puts $out [format "hold_buffer_area_um2 %.0f" $hold_area]
puts $out [format "hold_buffer_pct %.2f" [expr {100 * $hold_area / [cell_area]}]]
set row_area [row_area]
puts $out [format "spare_area_um2 %.0f" $spare_area]
puts $out [format "row_area_um2 %.0f" $row_area]
puts $out [format "row_utilization_pct %.2f" [expr {100 * [cell_area] / $row_area}]]
puts $out [format "row_utilization_without_spares_pct %.2f" [expr {100 * ([cell_area] - $spare_area) / $row_area}]]
close $out
