source flow/open.tcl
set corners {slow_1p08V_125C fast_1p32V_m40C}
open_stage 9_clock_tree
read_built_constraints

set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $build/reports

# antennas at the partitions' edges
# The partition's view carries no antenna figures, so a diode stands beside each partition input pin and
# beside each gate that a partition output drives.
if {$level eq "nsb_top"} {
    set diode [$db findMaster $diode_cell]
    set diodes 0
    proc add_diode {net x y} {
        global block diode diodes
        set inst [odb::dbInst_create $block $diode partition_diode_$diodes]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        incr diodes
    }
    foreach beam [$block getInsts] {
        if {[[$beam getMaster] getName] ne $partition} continue
        foreach iterm [$beam getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal]} {
                set box [$iterm getBBox]
                add_diode $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
                continue
            }
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[$load getInst] getMaster] eq [$beam getMaster]} continue
                lassign [[$load getInst] getLocation] x y
                add_diode $net $x $y
            }
        }
    }
    puts "route: $diodes diodes at the partitions' pins"
    global_connect
    detailed_placement
}

# The trunks keep to Metal4 and Metal5, where the clock rule gives them double width and spacing. The router
# takes a clock net as a trunk when it reaches no clock pin of a register or macro, so the leaf nets and the nets
# into the SRAMs' and partitions' clock pins keep the signal layers.
set_routing_layers -signal [expr {$level eq "nsb_top" ? $top_signal_layers : $beam_signal_layers}] -clock Metal4-Metal5

# no trunk along a clock pin's edge
# The partition's root trunk once ran 300 um along the die's edge on Metal5, beside its own jog into the clock pin
# and too close to it to take the clock rule's width. A keep-out on Metal5 along each edge that holds a clock pin
# keeps the trunks off that edge while the nets are routed, and goes again before the wiring is checked.
set dbu [$block getDbUnitsPerMicron]
set edge_depth [expr {round($clock_edge_keep_out * $dbu)}]
set die [$block getDieArea]
set metal5 [[$db getTech] findLayer Metal5]
set edge_keep_outs {}
foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {![llength $sources]} continue
    set port [$block findBTerm [get_full_name $sources]]
    if {$port eq "NULL"} continue
    set box [$port getBBox]
    set edges [list \
        [expr {[$box yMin] - [$die yMin]}] [list [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $edge_depth}]] \
        [expr {[$die yMax] - [$box yMax]}] [list [$die xMin] [expr {[$die yMax] - $edge_depth}] [$die xMax] [$die yMax]] \
        [expr {[$box xMin] - [$die xMin]}] [list [$die xMin] [$die yMin] [expr {[$die xMin] + $edge_depth}] [$die yMax]] \
        [expr {[$die xMax] - [$box xMax]}] [list [expr {[$die xMax] - $edge_depth}] [$die yMin] [$die xMax] [$die yMax]]]
    foreach {distance strip} $edges {
        if {$distance != 0} continue
        lappend edge_keep_outs [odb::dbObstruction_create $block $metal5 {*}$strip]
        puts "route: Metal5 kept clear within $clock_edge_keep_out um of the edge of [$port getName]"
    }
}

# global route, with electrical and timing repair on its wires
dict for {layer adjustment} $route_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
global_route -allow_congestion -congestion_report_file $build/reports/10_routed.congestion.rpt
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $hold_margin
# delay cells that hold no longer needs, then setup again, and hold for what that changed
if {[remove_surplus_delay_cells $surplus_hold_floor $tree_setup_margin]} {
    repair_timing -setup -setup_margin $tree_setup_margin
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
global_route -allow_congestion -congestion_report_file $build/reports/10_routed.congestion.rpt -verbose

# antennas, fill and detailed route
repair_antennas $diode_cell -ratio_margin $antenna_margin
detailed_placement
filler_placement $filler_cells
global_connect
check_placement -verbose
detailed_route -output_drc $build/reports/10_routed.drc.rpt -verbose 1
# The router's report holds one entry a violation. A call that leaves violations over the band's SRAMs is
# followed by up to two more, which go on from its wires.
proc route_violations {report} { regexp -all -line {^\s*violation type:} [read_file $report] }
for {set call 1} {$call < 3 && [route_violations $build/reports/10_routed.drc.rpt] > 0} {incr call} {
    detailed_route -output_drc $build/reports/10_routed.drc.rpt -verbose 1
}

# trunk tapers away from pins
# The router narrows trunk wire near a pin even where the wire then jogs into the pin on Metal3, which left up to
# 2.5 um of narrow Metal4 beside tree cells. It also narrows the first 0.05 to 0.1 um of a wide wire that leaves a
# via beside a power via, to keep the rule's spacing from it, and its own setting against tapers is not kept. Such
# pieces on Metal4 and Metal5 are written again at the rule's width where that keeps the rule's spacing from fixed
# metal, and the signal wires in the way are routed again.
set wire_opcodes {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END}

# a wire as paths {layer rule items}, with items {point x y extension}, {via name} and {rect x1 y1 x2 y2}, where
# an extension of -1 is the path's own; empty if the wire holds anything else
proc wire_paths {wire} {
    global wire_opcodes
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths {}
    while {[set opcode [lindex $wire_opcodes [$decoder next]]] ne "END"} {
        switch $opcode {
            PATH {
                if {[$decoder getWireType] ne "ROUTED"} { return {} }
                lappend paths [list [$decoder getLayer] NULL {}]
                continue
            }
            RULE {
                lset paths end 1 [$decoder getRule]
                continue
            }
            POINT { set item [list point {*}[$decoder getPoint] -1] }
            POINT_EXT { set item [list point {*}[$decoder getPoint_ext]] }
            TECH_VIA { set item [list via [$decoder getTechVia]] }
            RECT { set item [list rect {*}[$decoder getRect]] }
            default { return {} }
        }
        lset paths end 2 [linsert [lindex $paths end 2] end $item]
    }
    return $paths
}

proc write_wire {wire paths} {
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach path $paths {
        lassign $path layer rule items
        if {$rule eq "NULL"} { $encoder newPath $layer ROUTED } else { $encoder newPath $layer ROUTED $rule }
        foreach item $items {
            switch [lindex $item 0] {
                point {
                    lassign $item - x y extension
                    if {$extension < 0} { $encoder addPoint $x $y } else { $encoder addPoint $x $y $extension 0 }
                }
                via { $encoder addTechVia [lindex $item 1] }
                rect { $encoder addRect {*}[lrange $item 1 4] }
            }
        }
    }
    $encoder end
}

proc box_list {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }

proc boxes_touch {box boxes} {
    lassign $box x1 y1 x2 y2
    foreach other $boxes {
        lassign $other u1 v1 u2 v2
        if {$x1 <= $u2 && $x2 >= $u1 && $y1 <= $v2 && $y2 >= $v1} { return 1 }
    }
    return 0
}

proc via_boxes {via x y layer} {
    set boxes {}
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne $layer} continue
        lassign [box_list $box] x1 y1 x2 y2
        lappend boxes [list [expr {$x1 + $x}] [expr {$y1 + $y}] [expr {$x2 + $x}] [expr {$y2 + $y}]]
    }
    return $boxes
}

proc placed_box {inst box} {
    lassign [box_list [$inst getBBox]] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    lassign [box_list $box] x1 y1 x2 y2
    switch [$inst getOrient] {
        R0 { list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] }
        MX { list [expr {$x + $x1}] [expr {$y + $height - $y2}] [expr {$x + $x2}] [expr {$y + $height - $y1}] }
        MY { list [expr {$x + $width - $x2}] [expr {$y + $y1}] [expr {$x + $width - $x1}] [expr {$y + $y2}] }
        R180 { list [expr {$x + $width - $x2}] [expr {$y + $height - $y2}] [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] }
        default { box_list [$inst getBBox] }
    }
}

# Straight narrow pieces of trunk wire on the rule's layers, other than tapers of one row or less into a pin of
# their net, as
# {net path layer box extensions}, with the box that a piece takes at the rule's width. An end from which a wide
# wire of the net goes straight on takes the rule's extension, which lies within that wire. The other end of a
# piece shorter than that extension stops where the wide wire did.
proc narrow_trunk_pieces {rule layers} {
    global row_height
    set taper_length [expr {round($row_height * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set pieces {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne $rule || [$net getWire] eq "NULL"} continue
        set paths [wire_paths [$net getWire]]
        set pins {}
        foreach iterm [$net getITerms] { lappend pins [box_list [$iterm getBBox]] }
        foreach bterm [$net getBTerms] { lappend pins [box_list [$bterm getBBox]] }
        set index -1
        foreach path $paths {
            incr index
            lassign $path layer path_rule items
            if {$path_rule ne "NULL" || [$layer getName] ni $layers || [llength $items] != 2} continue
            lassign $items start end
            if {[lindex $start 0] ne "point" || [lindex $end 0] ne "point"} continue
            lassign $start - ax ay
            lassign $end - bx by
            if {($ax != $bx && $ay != $by) || ($ax == $bx && $ay == $by)} continue
            set half [expr {[$layer getWidth] / 2}]
            set box [list [expr {min($ax, $bx) - $half}] [expr {min($ay, $by) - $half}] \
                [expr {max($ax, $bx) + $half}] [expr {max($ay, $by) + $half}]]
            set length [expr {abs($bx - $ax) + abs($by - $ay)}]
            if {$length <= $taper_length && [boxes_touch $box $pins]} continue

            set wide_half [expr {[[$rule getLayerRule $layer] getWidth] / 2}]
            set goes_on {}
            foreach {x y from_x from_y} [list $ax $ay $bx $by $bx $by $ax $ay] {
                set found 0
                foreach other $paths {
                    lassign $other other_layer other_rule other_items
                    if {$other_layer ne $layer || $other_rule eq "NULL" || [llength $other_items] != 2} continue
                    lassign $other_items first second
                    if {[lindex $first 0] ne "point" || [lindex $second 0] ne "point"} continue
                    foreach {near far} [list $first $second $second $first] {
                        lassign $near - px py
                        lassign $far - qx qy
                        if {$px != $x || $py != $y} continue
                        if {($qx - $x) * ($y - $from_y) != ($qy - $y) * ($x - $from_x)} continue
                        if {($qx - $x) * ($x - $from_x) + ($qy - $y) * ($y - $from_y) > 0} { set found 1 }
                    }
                }
                lappend goes_on $found
            }
            set extensions {}
            foreach here $goes_on there [lreverse $goes_on] {
                lappend extensions [expr {$here ? $wide_half : ($there && $length < $wide_half ? $wide_half - $length : $half)}]
            }
            lassign $extensions a_extension b_extension
            if {$ax == $bx} {
                set low [expr {$ay < $by ? $ay - $a_extension : $by - $b_extension}]
                set high [expr {$ay < $by ? $by + $b_extension : $ay + $a_extension}]
                set box [list [expr {$ax - $wide_half}] $low [expr {$ax + $wide_half}] $high]
            } else {
                set low [expr {$ax < $bx ? $ax - $a_extension : $bx - $b_extension}]
                set high [expr {$ax < $bx ? $bx + $b_extension : $ax + $a_extension}]
                set box [list $low [expr {$ay - $wide_half}] $high [expr {$ay + $wide_half}]]
            }
            lappend pieces [list $net $index $layer $box $extensions]
        }
    }
    return $pieces
}

# Marks the pieces that metal of another net comes within the rule's spacing of. Routed wire of a signal net can
# make way, while supply metal, pins, obstructions and other trunks are fixed.
proc note_near {net layer box fixed} {
    upvar 1 pieces pieces near near spacings spacings
    set index -1
    foreach piece $pieces {
        incr index
        lassign $piece piece_net - piece_layer piece_box
        if {$piece_layer ne $layer} continue
        lassign $piece_box x1 y1 x2 y2
        lassign $box u1 v1 u2 v2
        set dx [expr {max(0, $u1 - $x2, $x1 - $u2)}]
        set dy [expr {max(0, $v1 - $y2, $y1 - $v2)}]
        if {$piece_net eq $net} continue
        set spacing [dict get $spacings $layer]
        if {$dx * $dx + $dy * $dy >= $spacing * $spacing} continue
        if {$fixed || $net eq "NULL" || [$net getNonDefaultRule] ne "NULL"} {
            dict set near $index fixed 1
        } else {
            dict set near $index nets $net 1
        }
    }
}

proc metal_near {pieces rule} {
    set block [ord::get_db_block]
    set near {}
    if {![llength $pieces]} { return $near }
    set layers [lsort -unique [lmap piece $pieces { lindex $piece 2 }]]
    set spacings {}
    foreach layer $layers { dict set spacings $layer [[$rule getLayerRule $layer] getSpacing] }
    foreach net [$block getNets] {
        set supply [expr {[$net getSigType] in {POWER GROUND}}]
        if {[$net getWire] ne "NULL"} {
            set shapes [odb::dbWireShapeItr]
            $shapes begin [$net getWire]
            set shape [odb::dbShape]
            while {[$shapes next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    lassign [$shape getViaXY] x y
                    foreach layer $layers {
                        foreach box [via_boxes $via $x $y $layer] { note_near $net $layer $box $supply }
                    }
                } elseif {[$shape getTechLayer] in $layers} {
                    note_near $net [$shape getTechLayer] [box_list $shape] $supply
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                    lassign [$sbox getViaXY] x y
                    foreach layer $layers {
                        foreach box [via_boxes $via $x $y $layer] { note_near $net $layer $box 1 }
                    }
                } elseif {[$sbox getTechLayer] in $layers} {
                    note_near $net [$sbox getTechLayer] [box_list $sbox] 1
                }
            }
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[$box getTechLayer] in $layers} { note_near $net [$box getTechLayer] [box_list $box] 1 }
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] in $layers} { note_near NULL [$box getTechLayer] [placed_box $inst $box] 1 }
        }
        foreach mterm [$master getMTerms] {
            set net [[$inst getITerm $mterm] getNet]
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] in $layers} { note_near $net [$box getTechLayer] [placed_box $inst $box] 1 }
                }
            }
        }
    }
    foreach obstruction [$block getObstructions] {
        # the edge keep-outs hold only while the nets are routed
        if {$obstruction in $::edge_keep_outs} continue
        set box [$obstruction getBBox]
        if {[$box getTechLayer] in $layers} { note_near NULL [$box getTechLayer] [box_list $box] 1 }
    }
    return $near
}

# widens the pieces clear of fixed metal and takes up the signal wires in their way, whose count it returns
proc widen_trunk_tapers {rule layers} {
    set ::blocked_pieces {}
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set pieces [narrow_trunk_pieces $rule $layers]
    set near [metal_near $pieces $rule]
    set changes {}
    set taken {}
    set index -1
    foreach piece $pieces {
        incr index
        lassign $piece net path layer box extensions
        set microns [lmap value $box { expr {$value / double($dbu)} }]
        set place [format "%s %s (%.3f %.3f) (%.3f %.3f)" [$net getName] [$layer getName] {*}$microns]
        if {[dict exists $near $index fixed]} {
            puts "route: $place stays narrow, within the rule's spacing of fixed metal"
            lappend ::blocked_pieces [list $net $layer $box]
            continue
        }
        set others {}
        if {[dict exists $near $index nets]} { set others [dict keys [dict get $near $index nets]] }
        puts "route: $place widened[join [lmap other $others { string cat ", [$other getName] routed again" }] {}]"
        foreach other $others { dict set taken $other 1 }
        dict lappend changes $net [list $path $extensions]
    }
    dict for {net edits} $changes {
        set paths [wire_paths [$net getWire]]
        foreach edit $edits {
            lassign $edit path extensions
            lassign [lindex $paths $path] layer - items
            set wide_half [expr {[[$rule getLayerRule $layer] getWidth] / 2}]
            set points [lmap item $items extension $extensions {
                lreplace $item 3 3 [expr {$extension == $wide_half ? -1 : $extension}]
            }]
            lset paths $path [list $layer [$rule getLayerRule $layer] $points]
        }
        write_wire [$net getWire] $paths
    }
    dict for {net -} $taken { odb::dbWire_destroy [$net getWire] }
    puts "route: [llength $pieces] narrow trunk pieces on [join $layers { and }] away from pins, [dict size $changes] nets\
widened, [dict size $taken] signal nets routed again"
    return [dict size $taken]
}

# repair on the extracted layout, where the router's tool has its own step for it
# It extracts once for both corners, with the slow corner's capacitance, so setup reads as at sign-off and
# hold at the fast corner a little better. It comes ahead of the trunks' widening, since its routing of resized
# cells narrowed leaf trunks into their clock pins again.
set repair_rules [corner_rules slow_1p08V_125C]
if {[info exists ::env(POST_ROUTE_HOOK)]} { source $::env(POST_ROUTE_HOOK) }

# A second pass widens what the router narrowed again while it routed the wires taken up.
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} { error "the clock tree's trunk rule is missing" }
proc widen_all {} {
    global trunk_rule build
    for {set pass 0} {$pass < 2 && [widen_trunk_tapers $trunk_rule {Metal4 Metal5}] > 0} {incr pass} {
        detailed_route -output_drc $build/reports/10_routed.drc.rpt -verbose 1
    }
    # A piece that the router narrows again after the second pass is taken as blocked, so that its trunk is routed
    # again with a keep-out there. On release 1.6's top the router narrowed a 0.62 um Metal4 piece again once it
    # had routed again the signal net that the piece's widening took up.
    foreach piece [narrow_trunk_pieces $trunk_rule {Metal4 Metal5}] {
        lassign $piece net - layer box
        set blocked [list $net $layer $box]
        if {$blocked ni $::blocked_pieces} {
            puts "route: [$net getName] [$layer getName] narrowed again by the router, routed again away from it"
            lappend ::blocked_pieces $blocked
        }
    }
}
widen_all

# trunk pieces beside fixed metal
# A piece that the rule's width would bring within the spacing of supply metal, a pin or another trunk has its net
# routed again with a keep-out over that place, so that the router takes another way, and the trunks are widened
# then. On release 1.5's top a Metal5 jog of 1.9 um lay 0.2 um from a VSS via stack.
if {[llength $blocked_pieces]} {
    set blocks {}
    set rerouted {}
    foreach piece $blocked_pieces {
        lassign $piece net layer box
        lappend blocks [odb::dbObstruction_create $block $layer {*}$box]
        dict set rerouted $net 1
    }
    dict for {net -} $rerouted { odb::dbWire_destroy [$net getWire] }
    puts "route: [dict size $rerouted] trunk nets routed again away from fixed metal"
    detailed_route -output_drc $build/reports/10_routed.drc.rpt -verbose 1
    foreach keep_out $blocks { odb::dbObstruction_destroy $keep_out }
    widen_all
}
# signal wire beside the trunks
# The router keeps only the layer's spacing between a signal wire and a wide trunk that another call routed, and
# on release 1.5's top a repair buffer's net came 0.28 um from one. A signal net within the rule's spacing of a
# trunk piece on Metal4 or Metal5 is routed again with thin fences at the layer's spacing along both sides of that
# piece, found through 10 um bins, and the fences go once it is routed.
proc trunk_pieces {rule} {
    set pieces {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne $rule || [$net getWire] eq "NULL"} continue
        set shapes [odb::dbWireShapeItr]
        $shapes begin [$net getWire]
        set shape [odb::dbShape]
        while {[$shapes next $shape]} {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ni {Metal4 Metal5}} continue
            lassign [box_list $shape] x1 y1 x2 y2
            # tapers at the layer's width keep the layer's spacing alone
            if {min($x2 - $x1, $y2 - $y1) < [[$rule getLayerRule [$shape getTechLayer]] getWidth]} continue
            lappend pieces [list $net [$shape getTechLayer] $x1 $y1 $x2 $y2]
        }
    }
    return $pieces
}

proc signal_near_trunks {rule} {
    set bin [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set pieces [trunk_pieces $rule]
    array set bins {}
    set reach {}
    set index 0
    foreach piece $pieces {
        lassign $piece net layer x1 y1 x2 y2
        set spacing [[$rule getLayerRule $layer] getSpacing]
        lappend reach $spacing
        for {set i [expr {($x1 - $spacing) / $bin}]} {$i <= ($x2 + $spacing) / $bin} {incr i} {
            for {set j [expr {($y1 - $spacing) / $bin}]} {$j <= ($y2 + $spacing) / $bin} {incr j} {
                lappend bins([$layer getName],$i,$j) $index
            }
        }
        incr index
    }
    set near {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getNonDefaultRule] ne "NULL" || [$net getWire] eq "NULL"} continue
        set shapes [odb::dbWireShapeItr]
        $shapes begin [$net getWire]
        set shape [odb::dbShape]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} continue
            set name [[$shape getTechLayer] getName]
            if {$name ni {Metal4 Metal5}} continue
            lassign [box_list $shape] x1 y1 x2 y2
            for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
                for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
                    if {![info exists bins($name,$i,$j)]} continue
                    foreach index $bins($name,$i,$j) {
                        lassign [lindex $pieces $index] - - u1 v1 u2 v2
                        set dx [expr {max(0, $x1 - $u2, $u1 - $x2)}]
                        set dy [expr {max(0, $y1 - $v2, $v1 - $y2)}]
                        set spacing [lindex $reach $index]
                        if {$dx * $dx + $dy * $dy >= $spacing * $spacing} continue
                        dict set near $net $index 1
                    }
                }
            }
        }
    }
    return [list $pieces $near]
}

for {set pass 0} {$pass < 2} {incr pass} {
    lassign [signal_near_trunks $trunk_rule] pieces near
    puts "route: [dict size $near] signal nets within the rule's spacing of a trunk"
    if {![dict size $near]} break
    set fences {}
    set fenced {}
    dict for {net indices} $near {
        foreach index [dict keys $indices] {
            if {[dict exists $fenced $index]} continue
            dict set fenced $index 1
            lassign [lindex $pieces $index] - layer x1 y1 x2 y2
            set gap [$layer getSpacing]
            set width [expr {[$block getDbUnitsPerMicron] / 100}]
            if {$x2 - $x1 < $y2 - $y1} {
                lappend fences [odb::dbObstruction_create $block $layer [expr {$x1 - $gap - $width}] $y1 [expr {$x1 - $gap}] $y2]
                lappend fences [odb::dbObstruction_create $block $layer [expr {$x2 + $gap}] $y1 [expr {$x2 + $gap + $width}] $y2]
            } else {
                lappend fences [odb::dbObstruction_create $block $layer $x1 [expr {$y1 - $gap - $width}] $x2 [expr {$y1 - $gap}]]
                lappend fences [odb::dbObstruction_create $block $layer $x1 [expr {$y2 + $gap}] $x2 [expr {$y2 + $gap + $width}]]
            }
        }
        odb::dbWire_destroy [$net getWire]
    }
    detailed_route -output_drc $build/reports/10_routed.drc.rpt -verbose 1
    foreach fence $fences { odb::dbObstruction_destroy $fence }
}
foreach keep_out $edge_keep_outs { odb::dbObstruction_destroy $keep_out }

# the edited wires checked, into the report that the final stage counts
drt::check_drc -output_file $build/reports/10_routed.drc.rpt

save_stage 10_routed
