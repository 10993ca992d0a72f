set ::env(CORNERS) slow_1p08V_125C
source scripts/layout_checks/flat.tcl

# Insertion delay and skew of each clock from its port to every register of both levels, at the slow corner.
# A register's arrival is taken midway between its early and late arrival, and the insertion delay is the latest
# late arrival. SRAMs and clock gates are no registers here.
set limits {clk_core {5.1 0.7} clk_link {5.1 0.7}}
set failures 0
set out [open $output/clock_tree.txt w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set count 0
    set earliest inf
    set latest -inf
    set insertion 0.0
    set first ""
    set last ""
    foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]
        set master [get_property $cell ref_name]
        if {$master in $srams || [string match *lgcp* $master]} continue
        set early [lindex [get_property $pin arrival_min_rise] 0]
        set late [lindex [get_property $pin arrival_max_rise] 0]
        set middle [expr {($early + $late) / 2}]
        incr count
        if {$middle < $earliest} { set earliest $middle; set first [get_full_name $pin] }
        if {$middle > $latest} { set latest $middle; set last [get_full_name $pin] }
        set insertion [expr {max($insertion, $late)}]
    }
    if {!$count} { error "no register on $name" }
    lassign [dict get $limits $name] insertion_limit skew_limit
    set skew [expr {$latest - $earliest}]
    set verdict [expr {$insertion <= $insertion_limit && $skew <= $skew_limit ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} { incr failures }
    set line [format "%s registers %d insertion %.3f limit %.1f skew %.3f limit %.1f %s" \
        $name $count $insertion $insertion_limit $skew $skew_limit $verdict]
    puts $out "$line earliest $first latest $last"
    puts "clock_tree: $line"
    puts "clock_tree: $name earliest [format %.3f $earliest] at $first, latest [format %.3f $latest] at $last"
}
close $out

puts "clock_tree: $failures failed"
if {$failures} { exit 1 }
