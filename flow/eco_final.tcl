source flow/open.tcl
source flow/eco_check.tcl
set corners {slow_1p08V_125C fast_1p32V_m40C}
set ::clock_tree_built 1

# the routed ECO, from the DEF that the changed nets' wiring was spliced into
read_views
read_def $build/eco_routed.def
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set block [ord::get_db_block]
file mkdir $build/reports
restore_spares $build/spares.txt $build/spares_used.txt
check_spares $build/spares.txt $build/reports/spares.final.txt
check_used_spares $build/spares_used.txt $build/reports/spares_used.final.txt

# hand-off
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# wiring figures
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
set wiring [check_wiring]
set antennas [check_antennas -report_file $build/reports/final.antenna.rpt]
set violations [regexp -all -line {^\s*violation type:} [read_file $build/route/eco_route.drc.rpt]]
set out [open $build/reports/final.route.txt w]
puts $out "router_drc $violations"
puts $out "unrouted_nets $unrouted"
puts $out "wiring_faults $wiring"
puts $out "antenna_violations $antennas"
close $out
puts "eco: router_drc $violations unrouted_nets $unrouted wiring_faults $wiring antenna_violations $antennas"
if {$unrouted || $wiring || $antennas || $violations} { error "eco: the routed ECO has faults" }
