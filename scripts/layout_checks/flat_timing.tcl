source scripts/layout_checks/flat.tcl

# worst and total negative slack by capture clock, setup and hold at each corner
set failures 0
set out [open $output/flat_timing.$mode.txt w]
foreach corner $corners {
    foreach {check delay} {setup max hold min} {
        set worst {}
        set total {}
        foreach clock [all_clocks] {
            dict set worst [get_name $clock] inf
            dict set total [get_name $clock] 0.0
        }
        foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1] {
            set clock [get_name [get_property $end endpoint_clock]]
            dict set worst $clock [expr {min([dict get $worst $clock], [get_property $end slack])}]
        }
        foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
            set slack [get_property $end slack]
            if {$slack >= 0} continue
            set clock [get_name [get_property $end endpoint_clock]]
            dict set total $clock [expr {[dict get $total $clock] + $slack}]
        }
        dict for {clock slack} $worst {
            if {$slack eq "inf"} { error "no $check path ends on $clock at $corner" }
            set verdict [expr {$slack < 0 ? "FAIL" : "pass"}]
            if {$slack < 0} { incr failures }
            set line [format "%s %s %s %s wns %.3f tns %.3f %s" $mode $corner $clock $check $slack [dict get $total $clock] $verdict]
            puts $out $line
            puts "flat_timing: $line"
        }
    }
}
close $out

# worst paths of each group, for the record
set report $output/flat_timing.$mode.paths.txt
report_parasitic_annotation > $report
foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 1 -fields {slew cap} -digits 3 >> $report
    report_checks -path_delay min -corner $corner -group_path_count 1 -digits 3 >> $report
}

puts "flat_timing: $mode $failures failed"
if {$failures} { exit 1 }
