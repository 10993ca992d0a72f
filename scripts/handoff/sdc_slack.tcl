source flow/open.tcl

# The slack of every path group's endpoints, in both directions at each corner, under one SDC (SDC_FILE), written
# to OUTPUT. make handoff-check runs it on the project's SDC of a mode and on the hand-off copy of it, and the
# two lists must be equal line for line.
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
read_views
read_db $build/final.odb
foreach corner $corners { read_spef -corner $corner $build/final.$corner.spef }
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set output $::env(OUTPUT)
file delete $output
foreach corner $corners {
    foreach direction {max min} {
        set part $output.$corner.$direction
        report_checks -path_delay $direction -corner $corner -format slack_only -digits 4 -group_path_count 100000 > $part
        set in [open $part]
        set out [open $output a]
        foreach line [split [read $in] \n] {
            if {$line ne "" && ![string match {\[WARNING*} $line]} { puts $out "$corner $direction $line" }
        }
        close $in
        close $out
        file delete $part
    }
}
