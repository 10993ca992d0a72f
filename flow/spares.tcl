source flow/open.tcl
open_stage 6_global_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { global dbu; expr {$value / double($dbu)} }

# group contents and ties
set group_cells {}
set low_pins 0
set high_pins 0
set group_width 0.0
foreach {cell count} $spare_group {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { error "no cell $cell" }
    for {set i 0} {$i < $count} {incr i} { lappend group_cells $master }
    set group_width [expr {$group_width + $count * [um [$master getWidth]]}]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        switch [spare_pin_kind [$master getName] [$mterm getName]] high { incr high_pins $count } low { incr low_pins $count }
    }
}
set tie_low [$db findMaster sg13g2_tielo]
set tie_high [$db findMaster sg13g2_tiehi]
set low_ties [expr {int(ceil($low_pins / double($spare_tie_fanout)))}]
set high_ties [expr {int(ceil($high_pins / double($spare_tie_fanout)))}]
for {set i 0} {$i < $low_ties} {incr i} { lappend group_cells $tie_low }
for {set i 0} {$i < $high_ties} {incr i} { lappend group_cells $tie_high }
set group_width [expr {$group_width + $low_ties * [um [$tie_low getWidth]] + $high_ties * [um [$tie_high getWidth]]}]
set group_area [expr {$group_width * $row_height}]

# group count
# The share is taken of the area that the level will have once placed, which grows from the scan netlist's
# by repair and the tree.
set area [expr {[cell_area] * $placement_growth}]
set groups [expr {max(4, int(round($spare_share * $area / $group_area)))}]
set near_groups [expr {int(round($groups * $spare_near_share))}]
set grid_groups [expr {$groups - $near_groups}]
puts [format "spares: %d groups of %.1f um2 (%d tie-low, %d tie-high), %d on the grid and %d beside units, for %.0f um2 of cells" \
    $groups $group_area $low_ties $high_ties $grid_groups $near_groups $area]

# rows
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set row_area [row_area]
set core [$block getCoreArea]

proc row_at {x y} {
    global rows
    foreach row $rows {
        lassign $row x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return $row }
    }
    return {}
}

# a group's block fits where this many rows above its row hold its width
proc fits {x y} {
    global group_width spare_group_rows dbu row_height
    set half [expr {round($group_width / $spare_group_rows / 2 * $dbu)}]
    for {set i 0} {$i < $spare_group_rows} {incr i} {
        set row_y [expr {$y + round($i * $row_height * $dbu)}]
        if {![llength [row_at [expr {$x - $half}] $row_y]] || ![llength [row_at [expr {$x + $half}] $row_y]]} { return 0 }
    }
    return 1
}

# grid
# The pitch is searched until the lattice over the core puts the wanted number of groups on the rows.
proc lattice {pitch} {
    global core dbu
    set step [expr {round($pitch * $dbu)}]
    set points {}
    for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
        for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
            set row [row_at $x $y]
            if {![llength $row]} continue
            set row_y [lindex $row 1]
            if {[fits $x $row_y]} { lappend points [list $x $row_y] }
        }
    }
    return $points
}
set low [expr {0.5 * sqrt($row_area / $grid_groups)}]
set high [expr {2.0 * sqrt($row_area / $grid_groups)}]
set best {}
for {set i 0} {$i < 40} {incr i} {
    set pitch [expr {($low + $high) / 2}]
    set points [lattice $pitch]
    if {![llength $best] || abs([llength $points] - $grid_groups) < abs([llength [lindex $best 1]] - $grid_groups)} {
        set best [list $pitch $points]
    }
    if {[llength $points] == $grid_groups} break
    if {[llength $points] > $grid_groups} { set low $pitch } else { set high $pitch }
}
lassign $best pitch grid_points
puts [format "spares: grid pitch %.1f um, %d points on the rows" $pitch [llength $grid_points]]

# beside the units
# A unit's groups stand at the centres of its registers, taken in equal slices along its longer side.
set anchors {}
foreach point $grid_points { lappend anchors [list grid $point] }
set unit_patterns [dict get $spare_units $level]
set shares {}
set left $near_groups
set units_left [llength $unit_patterns]
foreach pattern $unit_patterns {
    set count [expr {int(ceil($left / double($units_left)))}]
    lappend shares $pattern $count
    incr left -$count
    incr units_left -1
}
foreach {pattern count} $shares {
    if {$count == 0} continue
    set points {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
            lappend points [$inst getLocation]
        }
    }
    if {[llength $points] < $count} { error "spares: $pattern matches [llength $points] registers" }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set slice [expr {[llength $points] / double($count)}]
    for {set i 0} {$i < $count} {incr i} {
        set part [lrange $points [expr {round($i * $slice)}] [expr {round(($i + 1) * $slice) - 1}]]
        set x 0.0
        set y 0.0
        foreach point $part {
            set x [expr {$x + [lindex $point 0] / double([llength $part])}]
            set y [expr {$y + [lindex $point 1] / double([llength $part])}]
        }
        set x [expr {round($x)}]
        set y [expr {round($y)}]
        # nearest row point that holds the block
        set found {}
        for {set reach 0} {$reach < 200 && ![llength $found]} {incr reach} {
            foreach dx [list 0 [expr {-$reach}] $reach] {
                foreach dy [list 0 [expr {-$reach}] $reach] {
                    set px [expr {$x + round($dx * $row_height * $dbu)}]
                    set row [row_at $px [expr {$y + round($dy * $row_height * $dbu)}]]
                    if {[llength $row] && [fits $px [lindex $row 1]]} { set found [list $px [lindex $row 1]]; break }
                }
                if {[llength $found]} break
            }
        }
        if {![llength $found]} { error "spares: no room beside $pattern" }
        lappend anchors [list [string trim [string map {* "" . ""} $pattern] _] $found]
    }
}

# nets
set scan_enable [[$block findBTerm scan_en] getNet]
set clock_port [get_full_name [lindex [get_property [get_clocks clk_core] sources] 0]]
set clock_net [[$block findBTerm $clock_port] getNet]

# groups
# Cells go into rows of the group's block, the widest first into the shortest row, and the legalizer then
# settles them among the placed cells. Inputs share the group's ties, each tie within the fanout limit.
set spares {}
set tie_nets {}
set group_index 0
set site [expr {round(0.48 * $dbu)}]
foreach anchor $anchors {
    lassign $anchor kind point
    lassign $point x y
    set group [format "%s_%02d" $kind $group_index]
    incr group_index

    set filled [lrepeat $spare_group_rows 0]
    set placements {}
    set ordered [lsort -decreasing -command {apply {{a b} { expr {[$a getWidth] - [$b getWidth]} }}} $group_cells]
    foreach master $ordered {
        set shortest 0
        for {set i 1} {$i < $spare_group_rows} {incr i} {
            if {[lindex $filled $i] < [lindex $filled $shortest]} { set shortest $i }
        }
        lappend placements [list $master $shortest [lindex $filled $shortest]]
        lset filled $shortest [expr {[lindex $filled $shortest] + [$master getWidth]}]
    }

    set counts {}
    set lows {}
    set highs {}
    set members {}
    foreach placement $placements {
        lassign $placement master row offset
        set cell [string map {sg13g2_ ""} [$master getName]]
        dict incr counts $cell
        set inst [odb::dbInst_create $block $master [format "spare_%s_%s_%d" $group $cell [expr {[dict get $counts $cell] - 1}]]]
        set row_y [expr {$y + round($row * $row_height * $dbu)}]
        set left [expr {$x - round([lindex $filled $row] / 2.0)}]
        $inst setOrient [lindex [row_at $x $row_y] 4]
        $inst setLocation [expr {$left + ($offset / $site) * $site - $left % $site}] $row_y
        $inst setPlacementStatus PLACED
        lappend members $inst
        switch [$master getName] sg13g2_tielo { lappend lows $inst } sg13g2_tiehi { lappend highs $inst }
    }

    set low_load 0
    set high_load 0
    foreach inst $members {
        set master [$inst getMaster]
        if {[$master getName] in {sg13g2_tielo sg13g2_tiehi}} continue
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
            switch [spare_pin_kind [$master getName] [$mterm getName]] {
                clock { $iterm connect $clock_net }
                scan_enable { $iterm connect $scan_enable }
                chain { $iterm connect [net_of $inst Q] }
                low {
                    set tie [lindex $lows [expr {$low_load / $spare_tie_fanout}]]
                    incr low_load
                    $iterm connect [net_of $tie L_LO]
                }
                high {
                    set tie [lindex $highs [expr {$high_load / $spare_tie_fanout}]]
                    incr high_load
                    $iterm connect [net_of $tie L_HI]
                }
            }
        }
    }
    foreach tie [concat $lows $highs] {
        foreach iterm [$tie getITerms] { if {[$iterm isOutputSignal]} { lappend tie_nets [$iterm getNet] } }
    }
    foreach inst $members { lappend spares [list $inst $group] }
}

# hold them
# Repair, the tree builder and the router neither size, buffer nor remove a spare or its ties. The flops stay
# free of that, since the tree builder stops at a flop that is dont_touch, and join the tree and the chains.
foreach spare $spares {
    set inst [lindex $spare 0]
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}
foreach net $tie_nets { $net setDoNotTouch 1 }

# first legalization, after which they stand
global_connect
detailed_placement
foreach spare $spares { [lindex $spare 0] setPlacementStatus FIRM }

write_spare_list $build/spares.txt $spares
save_stage 6_spares
