source flow/settings.tcl
read_db $build/final.odb
# a test case's changes, to see the check fail
if {[info exists ::env(CASE)]} { source $::env(CASE) }
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set output build/layout_checks
if {[info exists ::env(LAYOUT_OUTPUT)]} { set output $::env(LAYOUT_OUTPUT) }
# a metal-only fix's level reads its own build folder, whose name it reports under
set label [file tail $build]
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
set out [open $output/clock_rule.$label.txt w]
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
set pieces {}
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
        set piece [list $net $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {min([$shape getDX], [$shape getDY]) >= 2 * [$layer getWidth]} {
            lappend pieces [linsert $piece end 0]
            continue
        }
        if {$length <= $taper_limit && [touches_pin $shape $pin_boxes]} {
            lappend pieces [linsert $piece end 1]
            incr tapers
            continue
        }
        lappend pieces [linsert $piece end 0]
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

# spacing around the trunks on Metal4 and Metal5
# Other metal within the rule's spacing of a trunk piece is found through 10 um bins. Signal wire fails the check,
# other trunks among it. Supply metal, pins and obstructions are fixed in the router's view, as flow/route.tcl
# takes them, and are counted on lines of their own. A taper into a pin is at the layer's width, where the router
# keeps the layer's spacing alone, so signal wire near one is counted apart and left to DRC.
set units [$tech getDbUnitsPerMicron]
set bin [expr {10 * $units}]
set trunk_names {}
dict for {net -} $trunks { dict set trunk_names [$net getName] 1 }
array set bins {}
set reach {}
set index 0
foreach piece $pieces {
    lassign $piece net name x1 y1 x2 y2
    set rule [$net getNonDefaultRule]
    set layer [$tech findLayer $name]
    set spacing [expr {2 * [$layer getSpacing]}]
    if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
        set spacing [[$rule getLayerRule $layer] getSpacing]
    }
    lappend reach $spacing
    for {set i [expr {($x1 - $spacing) / $bin}]} {$i <= ($x2 + $spacing) / $bin} {incr i} {
        for {set j [expr {($y1 - $spacing) / $bin}]} {$j <= ($y2 + $spacing) / $bin} {incr j} {
            lappend bins($name,$i,$j) $index
        }
    }
    incr index
}

# near(index) holds the kinds of metal found within the spacing, and worst(index) the closest signal wire
array set near {}
array set worst {}
proc note_metal {other kind name x1 y1 x2 y2} {
    global bin bins pieces reach near worst
    set seen {}
    for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
        for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
            if {![info exists bins($name,$i,$j)]} continue
            foreach index $bins($name,$i,$j) {
                if {[dict exists $seen $index]} continue
                dict set seen $index 1
                lassign [lindex $pieces $index] net - u1 v1 u2 v2
                if {$net eq $other} continue
                set dx [expr {max(0, $x1 - $u2, $u1 - $x2)}]
                set dy [expr {max(0, $y1 - $v2, $v1 - $y2)}]
                set spacing [lindex $reach $index]
                if {$dx * $dx + $dy * $dy >= $spacing * $spacing} continue
                dict set near($index) $kind 1
                if {$kind in {signal trunk}} {
                    set distance [expr {sqrt($dx * $dx + $dy * $dy)}]
                    if {![info exists worst($index)] || $distance < [lindex $worst($index) 0]} {
                        set worst($index) [list $distance [$other getName] $x1 $y1 $x2 $y2]
                    }
                }
            }
        }
    }
}

set via_shapes {}
proc via_layer_boxes {via} {
    global via_shapes layers
    if {![dict exists $via_shapes $via]} {
        set boxes {}
        foreach box [$via getBoxes] {
            set name [[$box getTechLayer] getName]
            if {$name in $layers} { lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
        dict set via_shapes $via $boxes
    }
    dict get $via_shapes $via
}
proc note_via {net kind via x y} {
    foreach box [via_layer_boxes $via] {
        lassign $box name x1 y1 x2 y2
        note_metal $net $kind $name [expr {$x1 + $x}] [expr {$y1 + $y}] [expr {$x2 + $x}] [expr {$y2 + $y}]
    }
}

foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        set kind supply
    } elseif {[dict exists $trunk_names [$net getName]]} {
        set kind trunk
    } else {
        set kind signal
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        set shape [odb::dbShape]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [$shape getViaXY] x y
                note_via $net $kind $via $x $y
                continue
            }
            set name [[$shape getTechLayer] getName]
            if {$name ni $layers} continue
            note_metal $net $kind $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                lassign [$sbox getViaXY] x y
                note_via $net $kind $via $x $y
                continue
            }
            set name [[$sbox getTechLayer] getName]
            if {$name ni $layers} continue
            note_metal $net $kind $name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set name [[$box getTechLayer] getName]
                if {$name ni $layers} continue
                note_metal $net pin $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

# pins and obstructions of the cells and macros that have metal on these layers
proc placed_box {inst box} {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
    switch [$inst getOrient] {
        R0 { list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] }
        MX { list [expr {$x + $x1}] [expr {$y + $height - $y2}] [expr {$x + $x2}] [expr {$y + $height - $y1}] }
        MY { list [expr {$x + $width - $x2}] [expr {$y + $y1}] [expr {$x + $width - $x1}] [expr {$y + $y2}] }
        R180 { list [expr {$x + $width - $x2}] [expr {$y + $height - $y2}] [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] }
        default { error "clock_rule: [$inst getName] has orientation [$inst getOrient]" }
    }
}
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $masters $master]} {
        set has 0
        foreach box [$master getObstructions] { if {[[$box getTechLayer] getName] in $layers} { set has 1 } }
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] { if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $layers} { set has 1 } }
            }
        }
        dict set masters $master $has
    }
    if {![dict get $masters $master]} continue
    foreach box [$master getObstructions] {
        set name [[$box getTechLayer] getName]
        if {$name ni $layers} continue
        note_metal NULL obstruction $name {*}[placed_box $inst $box]
    }
    foreach mterm [$master getMTerms] {
        set net [[$inst getITerm $mterm] getNet]
        if {$net eq "NULL"} { set net none }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL"} continue
                set name [[$box getTechLayer] getName]
                if {$name ni $layers} continue
                note_metal $net pin $name {*}[placed_box $inst $box]
            }
        }
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set name [[$box getTechLayer] getName]
    if {$name ni $layers} continue
    note_metal NULL obstruction $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# the pieces by kind of neighbour, the closest signal wires first
# A level's rerouted nets, where a list of them is given, are counted among the pieces that signal wire comes near.
set rerouted {}
if {[info exists ::env(REROUTED_NETS)]} {
    foreach name [split [read [set file [open $::env(REROUTED_NETS)]]] \n] {
        if {[string trim $name] ne ""} { dict set rerouted [string trim $name] 1 }
    }
    close $file
}
set counts [dict create signal 0 trunk 0 supply 0 pin 0 obstruction 0]
set signal_pieces 0
set trunk_pieces 0
set rerouted_pieces 0
set places {}
set taper_places {}
foreach index [array names near] {
    foreach kind [dict keys $near($index)] { dict incr counts $kind }
    if {![info exists worst($index)]} continue
    lassign $worst($index) distance other
    lassign [lindex $pieces $index] net name x1 y1 x2 y2 taper
    set place [list $distance [format "near: %s %s (%.2f %.2f) (%.2f %.2f) %s at %.3f um" [$net getName] $name \
        [expr {$x1 / double($units)}] [expr {$y1 / double($units)}] [expr {$x2 / double($units)}] [expr {$y2 / double($units)}] \
        $other [expr {$distance / $units}]]]
    if {$taper} {
        lappend taper_places $place
        continue
    }
    incr signal_pieces
    if {[dict exists $near($index) trunk]} { incr trunk_pieces }
    if {[dict exists $rerouted $other]} { incr rerouted_pieces }
    lappend places $place
}
set places [lsort -real -index 0 $places]
set taper_places [lsort -real -index 0 $taper_places]
foreach place $places { puts $out [lindex $place 1] }
foreach place $taper_places { puts $out "taper [lindex $place 1]" }
set spacings [lsort -unique [lmap spacing $reach { format %.2f [expr {$spacing / double($units)}] }]]
set spacing_lines {}
set closest [expr {[llength $places] ? [format "%.3f um" [expr {[lindex $places 0 0] / $units}]] : "none"}]
set spacing_line "$label spacing: $signal_pieces of [llength $pieces] trunk pieces on Metal4 and Metal5 with signal wire\
within the rule's spacing ([join $spacings { and }] um), $trunk_pieces of them near another trunk, closest $closest"
if {[info exists ::env(REROUTED_NETS)]} {
    append spacing_line ", $rerouted_pieces with a net of the [dict size $rerouted] rerouted"
}
lappend spacing_lines $spacing_line
foreach place [lrange $places 0 4] { lappend spacing_lines [lindex $place 1] }
set taper_closest [expr {[llength $taper_places] ? [format "%.3f um" [expr {[lindex $taper_places 0 0] / $units}]] : "none"}]
lappend spacing_lines "$label spacing: [llength $taper_places] of $tapers tapers into pins with signal wire within the rule's\
spacing, closest $taper_closest (the layer's spacing, not judged)"
lappend spacing_lines "$label spacing: [dict get $counts supply] pieces near supply metal,\
[dict get $counts pin] near pins of other nets, [dict get $counts obstruction] near obstructions (fixed, not judged)"
foreach spacing_line $spacing_lines { puts $out $spacing_line }

set verdict [expr {$without_rule + $narrow_rule + $narrow_nets + $signal_pieces == 0 ? "pass" : "FAIL"}]
set line "$label trunks [dict size $trunks] of [dict size $visited] clock nets, $without_rule without the rule,\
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
    $label $total [join $shares ", "] $off [expr {$total > 0 ? 100.0 * $off / $total : 0.0}] $off_longest $off_longest_net]
puts $out $wire_line
puts $out $line
close $out
puts "clock_rule: $wire_line"
foreach spacing_line $spacing_lines { puts "clock_rule: $spacing_line" }
puts "clock_rule: $line"
if {$verdict ne "pass"} { exit 1 }
