source flow/open.tcl

# The worst setup and hold paths through the spares that a metal-only ECO took, for its release record, in one
# mode (MODE) at each corner, on the ECO's own extraction of that corner.
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set ::clock_tree_built 1
read_views
read_db $build/final.odb

set names {}
foreach line [split [read_file $build/spares_used.txt] \n] {
    if {$line eq "" || [string match #* $line]} continue
    lappend names [lindex $line 0]
}
if {![llength $names]} { error "no used spare in $build/spares_used.txt" }

set mode $::env(MODE)
set report $build/reports/eco.paths.$mode.txt
set out [open $report w]
puts $out "[llength $names] spares taken; the worst path through them at each corner in mode $mode"
close $out
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
foreach corner $corners { read_spef -corner $corner $build/final.$corner.spef }
set cells [get_cells $names]
set flops [lsearch -all -inline -glob $names *sdf*]
if {[llength $cells] != [llength $names]} { error "[llength $names] used spares listed, [llength $cells] found" }
foreach corner $corners {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -through $cells -path_delay $delay -corner $corner -group_path_count 1]
        if {![llength $paths]} { error "no $check path through the used spares in $mode at $corner" }
        set path [lindex $paths 0]
        puts [format "eco_paths: %s %s %s slack %.3f from %s to %s" $mode $corner $check [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        set out [open $report a]
        puts $out "\n==== $mode, $check, $corner"
        close $out
        report_checks -through $cells -path_delay $delay -corner $corner -fields {slew cap} -digits 3 >> $report
    }
}

# the flag's own register, its data pin at each corner
foreach flop $flops {
    set pin [get_pins $flop/D]
    foreach corner $corners {
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths -to $pin -path_delay $delay -corner $corner -group_path_count 1]
            if {![llength $paths]} { error "no $check path to $flop/D in $mode at $corner" }
            set path [lindex $paths 0]
            puts [format "eco_paths: %s %s %s slack %.3f from %s to %s" $mode $corner $check [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            set out [open $report a]
            puts $out "\n==== $mode, $check into $flop/D, $corner"
            close $out
            report_checks -to $pin -path_delay $delay -corner $corner -fields {slew cap} -digits 3 >> $report
        }
    }
}
