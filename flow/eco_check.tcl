# Each spare that an ECO took must stand where the start had it, as the same cell and FIRM, with every pin that
# the ECO connected on the net that the list names. Faults go to the report and stop the caller.
proc check_used_spares {file {report ""}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set faults {}
    set lines {}
    foreach line [split [read_file $file] \n] {
        if {$line eq "" || [string match #* $line]} continue
        if {[llength $line] < 8} { error "spares: unparsed line '$line' in $file" }
        set connections [lassign $line name cell group x y orientation role]
        if {[llength $connections] % 2} { error "spares: unparsed connections in '$line' in $file" }
        set inst [$block findInst $name]
        set found {}
        if {$inst eq "NULL"} {
            lappend found missing
        } else {
            if {[[$inst getMaster] getName] ne $cell} { lappend found "cell [[$inst getMaster] getName]" }
            lassign [$inst getLocation] at_x at_y
            if {abs($at_x - round($x * $dbu)) > 0 || abs($at_y - round($y * $dbu)) > 0 || [$inst getOrient] ne $orientation} {
                lappend found [format "moved to %.2f %.2f %s" [expr {$at_x / double($dbu)}] [expr {$at_y / double($dbu)}] [$inst getOrient]]
            }
            if {[$inst getPlacementStatus] ne "FIRM"} { lappend found "status [$inst getPlacementStatus]" }
            foreach {pin net} $connections {
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL"} { lappend found "no pin $pin"; continue }
                set on [$iterm getNet]
                if {$on eq "NULL" || [$on getName] ne $net} {
                    lappend found "$pin on [expr {$on eq "NULL" ? "no net" : [$on getName]}], not $net"
                }
            }
        }
        if {[llength $found]} {
            lappend faults "$name [join $found {, }]"
            lappend lines "$name $cell $group FAULT [join $found {, }]"
        } else {
            lappend lines "$name $cell $group ok"
        }
    }
    if {![llength $lines]} { error "spares: $file lists no used spare" }
    set summary [format "used spares: %d listed, %d faults" [llength $lines] [llength $faults]]
    if {$report ne ""} {
        set out [open $report w]
        puts $out $summary
        puts $out [join $lines \n]
        close $out
    }
    puts $summary
    foreach fault [lrange $faults 0 19] { puts "spares: $fault" }
    if {[llength $faults]} { error "spares: [llength $faults] used spares missing, moved, resized or connected otherwise" }
}

# A DEF keeps neither placement status FIRM nor dont_touch, so both are set again on the spares from the lists.
proc restore_spares {spare_file used_file} {
    set block [ord::get_db_block]
    foreach spare [read_spare_list $spare_file] {
        set inst [$block findInst [lindex $spare 0]]
        if {$inst eq "NULL"} continue
        $inst setPlacementStatus FIRM
        if {[string match sg13g2_sdf* [lindex $spare 1]]} continue
        $inst setDoNotTouch 1
        if {[string match sg13g2_tie* [lindex $spare 1]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
            }
        }
    }
    foreach line [split [read_file $used_file] \n] {
        if {$line eq "" || [string match #* $line]} continue
        set inst [$block findInst [lindex $line 0]]
        if {$inst eq "NULL"} continue
        $inst setPlacementStatus FIRM
        if {![string match sg13g2_sdf* [lindex $line 1]]} { $inst setDoNotTouch 1 }
    }
}
