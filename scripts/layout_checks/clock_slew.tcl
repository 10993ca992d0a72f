set ::env(CORNERS) slow_1p08V_125C
source scripts/layout_checks/flat.tcl
set limit 0.4

# clock network pins, from each clock port through buffers, inverters and clock gates to the registers and SRAMs
set block [ord::get_db_block]
set failures 0
set out [open $output/clock_slew.txt w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pending [list [[$block findBTerm $name] getNet]]
    set visited {}
    set pins {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $visited $net]} continue
        dict set visited $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|lgcp|slgcp)_} [[$inst getMaster] getName]]} continue
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend pending [$pin getNet] }
            }
        }
    }

    # every register of the clock must be reached, or the walk above has missed a branch
    set reached {}
    foreach pin_name $pins { dict set reached [string map {\\ {}} $pin_name] 1 }
    set missed 0
    foreach pin [all_registers -clock $name -clock_pins] {
        if {![dict exists $reached [get_full_name $pin]]} { incr missed }
    }
    if {$missed} { error "$name: $missed register clock pins not reached from the port" }

    # worst slew at the slow corner
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin_name $pins {
        set pin [get_pins $pin_name]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $limit} { incr over }
        if {$slew > $worst} { set worst $slew; set worst_pin $pin_name }
    }
    set verdict [expr {$over == 0 ? "pass" : "FAIL"}]
    if {$over} { incr failures }
    set line [format "%s nets %d pins %d worst %.3f at %s limit %.1f over %d %s" \
        $name [dict size $visited] [llength $pins] $worst $worst_pin $limit $over $verdict]
    puts $out $line
    puts "clock_slew: $line"
}
close $out

puts "clock_slew: $failures failed"
if {$failures} { exit 1 }
