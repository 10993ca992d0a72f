source flow/settings.tcl
read_db $build/final.odb
# a test case's changes, to see the check fail
if {[info exists ::env(CASE)]} { source $::env(CASE) }
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set output build/layout_checks
file mkdir $output

proc is_tree_cell {inst} { regexp {^sg13g2_(buf|inv|lgcp|slgcp)_} [[$inst getMaster] getName] }

# Every clock net that drives a buffer, an inverter, a clock gate or a partition's clock pin is a trunk, from
# the port down to the nets of the last buffers above the registers.
set trunks {}
set pending [lmap name {clk_core clk_link} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} continue
    $bterm getNet
}]
set visited {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $visited $net]} continue
    dict set visited $net 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $partition} { dict set trunks $net 1 }
        if {![is_tree_cell $inst]} continue
        dict set trunks $net 1
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend pending [$pin getNet] }
        }
    }
}

# the rule's own widths and spacings, against each layer's
set faults 0
set layers {Metal4 Metal5}
set out [open $output/clock_rule.$level.txt w]
foreach rule [$block getNonDefaultRules] {
    foreach name $layers {
        set layer [$tech findLayer $name]
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} {
            puts $out "rule [$rule getName] has no $name entry"
            continue
        }
        puts $out [format "rule %s %s width %.3f of %.3f spacing %.3f of %.3f" [$rule getName] $name \
            [expr {[$layer_rule getWidth] / 1000.0}] [expr {[$layer getWidth] / 1000.0}] \
            [expr {[$layer_rule getSpacing] / 1000.0}] [expr {[$layer getSpacing] / 1000.0}]]
    }
}

# every trunk on a rule of double width and spacing, and every Metal4 and Metal5 segment of it at double width
# a taper into a pin is at most one cell row long, as flow/route.tcl takes it when it widens the trunks
set taper_limit $row_height
set tapers 0
proc touches_pin {shape boxes} {
    foreach box $boxes {
        if {[$shape xMin] <= [$box xMax] && [$shape xMax] >= [$box xMin] && [$shape yMin] <= [$box yMax] && [$shape yMax] >= [$box yMin]} {
            return 1
        }
    }
    return 0
}
set without_rule 0
set narrow_rule 0
set narrow_nets 0
set segments 0
set longest 0.0
set longest_net ""
# trunk wire by layer, for the figure of what runs off Metal4 and Metal5, which the rule does not cover
set by_layer {}
set off_longest 0.0
set off_longest_net ""
dict for {net -} $trunks {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        incr without_rule
        puts $out "no rule: [$net getName]"
    } else {
        foreach name $layers {
            set layer [$tech findLayer $name]
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule eq "NULL" || [$layer_rule getWidth] < 2 * [$layer getWidth] || [$layer_rule getSpacing] < 2 * [$layer getSpacing]} {
                incr narrow_rule
                puts $out "rule [$rule getName] on [$net getName] is not double on $name"
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} { error "trunk [$net getName] is not routed" }
    # The router's patches at vias are no wires and are left out. A narrow segment that lands on a pin of its
    # own net and is no longer than a cell row is the router's taper into that pin, and is counted apart.
    set pin_boxes {}
    foreach iterm [$net getITerms] { lappend pin_boxes [$iterm getBBox] }
    foreach bterm [$net getBTerms] { lappend pin_boxes [$bterm getBBox] }
    set narrow 0
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia] || [$shapes isPatch]} continue
        set layer [$shape getTechLayer]
        set name [$layer getName]
        set length [expr {max([$shape getDX], [$shape getDY]) / 1000.0}]
        dict set by_layer $name [expr {([dict exists $by_layer $name] ? [dict get $by_layer $name] : 0.0) + $length}]
        if {$name ni $layers} {
            if {$length > $off_longest} { set off_longest $length; set off_longest_net [$net getName] }
            continue
        }
        incr segments
        if {min([$shape getDX], [$shape getDY]) >= 2 * [$layer getWidth]} continue
        if {$length <= $taper_limit && [touches_pin $shape $pin_boxes]} {
            incr tapers
            continue
        }
        incr narrow
        puts $out [format "narrow segment: %s %s (%.2f %.2f) (%.2f %.2f)" [$net getName] [$layer getName] \
            [expr {[$shape xMin] / 1000.0}] [expr {[$shape yMin] / 1000.0}] [expr {[$shape xMax] / 1000.0}] [expr {[$shape yMax] / 1000.0}]]
        if {$length > $longest} { set longest $length; set longest_net [$net getName] }
    }
    if {$narrow} {
        incr narrow_nets
        puts $out "narrow: [$net getName] $narrow segments on Metal4 or Metal5 below double width"
    }
}
set verdict [expr {$without_rule + $narrow_rule + $narrow_nets == 0 ? "pass" : "FAIL"}]
set line "$level trunks [dict size $trunks] of [dict size $visited] clock nets, $without_rule without the rule,\
$narrow_rule rules not double, $narrow_nets nets with narrow segments of $segments on Metal4 and Metal5\
(longest $longest um on $longest_net), $tapers tapers into pins $verdict"
set total 0.0
set off 0.0
set shares {}
foreach name [lsort [dict keys $by_layer]] {
    set length [dict get $by_layer $name]
    set total [expr {$total + $length}]
    if {$name ni $layers} { set off [expr {$off + $length}] }
    lappend shares [format "%s %.0f um" $name $length]
}
set wire_line [format "%s trunk wire %.0f um: %s; off Metal4 and Metal5 %.0f um (%.1f%%), longest piece %.1f um on %s" \
    $level $total [join $shares ", "] $off [expr {$total > 0 ? 100.0 * $off / $total : 0.0}] $off_longest $off_longest_net]
puts $out $wire_line
puts $out $line
close $out
puts "clock_rule: $wire_line"
puts "clock_rule: $line"
if {$verdict ne "pass"} { exit 1 }
