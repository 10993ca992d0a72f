source flow/open.tcl

# The worst setup and hold paths through the cells that an ECO added, for its release record. The ECO's own
# extraction of each corner, the functional constraints and the built tree, as in the final timing report.
set corners {slow_1p08V_125C fast_1p32V_m40C}
set ::clock_tree_built 1
open_stage final
set_propagated_clock [all_clocks]
foreach corner $corners { read_spef -corner $corner $build/final.$corner.spef }

# the added cells that carry logic: fill, antenna diodes and ties aside
set changes [open $build/reports/eco.changes.txt]
set names {}
foreach line [split [read $changes] \n] {
    lassign $line kind name master
    if {$kind ne "added"} continue
    if {[string match sg13g2_fill* $master] || [string match sg13g2_antenna* $master] || [string match sg13g2_tie* $master]} continue
    lappend names $name
}
close $changes
if {![llength $names]} { error "no added logic cells in $build/reports/eco.changes.txt" }
set cells [get_cells $names]
if {[llength $cells] != [llength $names]} { error "[llength $names] added cells listed, [llength $cells] found" }

set count 3
set report $build/reports/eco.paths.txt
set out [open $report w]
puts $out "[llength $names] added logic cells; worst $count paths through them at each corner, one a start and end"
close $out
foreach corner $corners {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -through $cells -path_delay $delay -corner $corner -group_path_count $count \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
        if {![llength $paths]} { error "no $check path through the added cells at $corner" }
        foreach path $paths {
            puts [format "eco_paths: %s %s slack %.3f from %s to %s" $corner $check [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
        set out [open $report a]
        puts $out "\n==== $check, $corner"
        close $out
        report_checks -through $cells -path_delay $delay -corner $corner -group_path_count $count \
            -endpoint_path_count 1 -unique_paths_to_endpoint -fields {slew cap fanout} -digits 3 >> $report
    }
}
