source flow/settings.tcl
set output $::env(RISKS)
file mkdir $output
set bits 160
read_db $build/final.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set figures [open $output/bus_route.txt w]
proc um {value} { format %.2f [expr {$value / double($::dbu)}] }
proc figure {name args} {
    puts $::figures "$name [join $args]"
    puts "bus_route: $name [join $args]"
}

# a bit's nets, from its driver's net through buffers, inverters and delay cells
proc repeater {inst} { regexp {^sg13g2_(buf|inv|clkbuf|dlygate)} [[$inst getMaster] getName] }

proc bit_tree {net} {
    set nets {}
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![repeater $inst]} {
                lappend sinks $iterm
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
            }
        }
    }
    list $nets $sinks
}

# wire segments of a net as {layer horizontal xmin ymin xmax ymax}, vias left out
proc segments {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set found {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} continue
        lappend found [list [[$shape getTechLayer] getName] [expr {[$shape getDX] >= [$shape getDY]}] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return $found
}

proc segment_length {segment} {
    lassign $segment layer horizontal x1 y1 x2 y2
    expr {abs(($x2 - $x1) - ($y2 - $y1))}
}

# band and its SRAM stretch
# The band lies between the partitions. The stretch runs along it from the west end of the band SRAMs to their
# east end.
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set band_south [$die yMin]
set band_north [$die yMax]
set stretch_west [$die xMax]
set stretch_east [$die xMin]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    if {[$master getName] eq $partition} {
        if {[$box yMax] < $middle} { set band_south [expr {max($band_south, [$box yMax])}] }
        if {[$box yMin] > $middle} { set band_north [expr {min($band_north, [$box yMin])}] }
        continue
    }
    set stretch_west [expr {min($stretch_west, [$box xMin])}]
    set stretch_east [expr {max($stretch_east, [$box xMax])}]
}
figure band_um [um $band_south] [um $band_north]
figure stretch_um [um $stretch_west] [um $stretch_east]

proc in_stretch {segment} {
    lassign $segment layer horizontal x1 y1 x2 y2
    expr {$x2 > $::stretch_west && $x1 < $::stretch_east && $y2 > $::band_south && $y1 < $::band_north}
}

proc clipped_length {segment} {
    lassign $segment layer horizontal x1 y1 x2 y2
    if {$horizontal} {
        return [expr {max(0, min($x2, $::stretch_east) - max($x1, $::stretch_west))}]
    }
    expr {max(0, min($y2, $::band_north) - max($y1, $::band_south))}
}

# bus nets, from the port to the input register, on to the hub register and from the hub to the partitions
set wires [open $output/bus_wires.txt w]
set lengths [dict create]
set longest {0 -1}
set farthest_sink 0
set partition_pins_missing 0
set bus_segments {}
set register_x [dict create input {} hub {}]
for {set bit 0} {$bit < $bits} {incr bit} {
    set starts [list port [[$block findBTerm "s_axis_tdata\[$bit\]"] getNet] \
        band [$block findNet "u_ingress.in_data\[$bit\]"] \
        hub [$block findNet "u_ingress.bin_data\[$bit\]"]]
    set bit_length 0
    set parts {}
    foreach {part start} $starts {
        if {$start eq "NULL"} { error "bit $bit has no $part net" }
        lassign [bit_tree $start] nets sinks
        set part_length 0
        foreach net $nets {
            foreach segment [segments $net] {
                set layer [lindex $segment 0]
                set length [segment_length $segment]
                dict incr lengths "$part $layer" $length
                set part_length [expr {$part_length + $length}]
                puts $wires [format "%d %s %s %s %s %s %s %s" $bit $part [$net getName] $layer \
                    [um [lindex $segment 2]] [um [lindex $segment 3]] [um [lindex $segment 4]] [um [lindex $segment 5]]]
                if {[in_stretch $segment]} { lappend bus_segments [concat $bit $part $segment] }
            }
        }
        lappend parts $part [um $part_length]
        set bit_length [expr {$bit_length + $part_length}]
        if {$part eq "hub"} {
            set reached 0
            foreach sink $sinks {
                if {[[[$sink getInst] getMaster] getName] eq $partition} { incr reached }
            }
            if {$reached != 4} { incr partition_pins_missing }
            dict lappend register_x hub [[[[$start getFirstOutput] getInst] getBBox] xMin]
        }
        if {$part eq "band"} {
            set register [[$start getFirstOutput] getInst]
            set from_x [[$register getBBox] xMin]
            set from_y [[$register getBBox] yMin]
            dict lappend register_x input $from_x
            foreach sink $sinks {
                set box [[$sink getInst] getBBox]
                set distance [expr {abs([$box xMin] - $from_x) + abs([$box yMin] - $from_y)}]
                set farthest_sink [expr {max($farthest_sink, $distance)}]
            }
        }
    }
    if {$bit_length > [lindex $longest 0]} { set longest [concat $bit_length $bit $parts] }
}
close $wires
if {$partition_pins_missing} { error "$partition_pins_missing bits reach fewer than four partition pins from the hub" }

set layers {}
dict for {key length} $lengths { lappend layers [lindex $key 1] }
set layers [lsort -unique $layers]
foreach part {port band hub} {
    set total 0
    set line {}
    foreach layer $layers {
        set length 0
        if {[dict exists $lengths "$part $layer"]} { set length [dict get $lengths "$part $layer"] }
        set total [expr {$total + $length}]
        lappend line $layer [um $length]
    }
    figure length_um $part total [um $total] {*}$line
}
figure longest_bit [lindex $longest 1] total_um [um [lindex $longest 0]] {*}[lrange $longest 2 end]
figure farthest_sink_from_input_register_um [um $farthest_sink]
dict for {register places} $register_x {
    set places [lsort -integer $places]
    set west 0
    foreach x $places {
        if {$x < $stretch_east} { incr west }
    }
    figure ${register}_register_x_um min [um [lindex $places 0]] median [um [lindex $places [expr {[llength $places] / 2}]]] \
        max [um [lindex $places end]] west_of_stretch_end $west of [llength $places]
}

# tracks along the stretch
proc tracks {layer_name} {
    set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
    set inside {}
    foreach y [$grid getGridY] {
        if {$y > $::band_south && $y < $::band_north} { lappend inside $y }
    }
    return $inside
}

proc track_of {y track_list} {
    set best 0
    set distance inf
    foreach track $track_list {
        if {abs($track - $y) < $distance} {
            set distance [expr {abs($track - $y)}]
            set best $track
        }
    }
    return $best
}

# bus tracks, each wire on the track nearest its centre
foreach layer {Metal3 Metal5} {
    set grid [tracks $layer]
    set used [dict create]
    set part_used [dict create port {} band {} hub {}]
    set part_length [dict create port 0 band 0 hub 0]
    foreach segment $bus_segments {
        lassign $segment bit part name horizontal x1 y1 x2 y2
        if {$name ne $layer || !$horizontal} continue
        set track [track_of [expr {($y1 + $y2) / 2}] $grid]
        dict set used $track 1
        dict lappend part_used $part $track
        dict set part_length $part [expr {[dict get $part_length $part] + [clipped_length [lrange $segment 2 end]]}]
    }
    set bus_tracks($layer) [dict keys $used]
    set line {}
    foreach part {port band hub} {
        lappend line ${part}_tracks [llength [lsort -unique [dict get $part_used $part]]] ${part}_um [um [dict get $part_length $part]]
    }
    figure stretch_tracks $layer band [llength $grid] bus [dict size $used] {*}$line
}

# supply shapes on Metal5 in the stretch
set metal5 [$tech findLayer Metal5]
set metal5_grid [tracks Metal5]
set stripe_tracks [dict create]
set via_tracks [dict create]
set stripes 0
set via_pads 0
set patches 0
set topmetal1_straps 0
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            set segment [list - 1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {![in_stretch $segment]} continue
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                if {[[$via getBottomLayer] getName] ne "Metal5" && [[$via getTopLayer] getName] ne "Metal5"} continue
                incr via_pads
                foreach track $metal5_grid {
                    if {$track > [$box yMin] && $track < [$box yMax]} { dict set via_tracks $track 1 }
                }
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer eq "TopMetal1" && [$box getDY] > [$box getDX]} { incr topmetal1_straps }
            if {$layer ne "Metal5"} continue
            # the router's patches beside a via stack are local, as the stack is
            if {[$box getWireShapeType] ne "STRIPE"} {
                incr patches
                foreach track $metal5_grid {
                    if {$track > [$box yMin] && $track < [$box yMax]} { dict set via_tracks $track 1 }
                }
                continue
            }
            incr stripes
            # a track is taken when a wire of the least width there would come closer than the spacing
            set reach [expr {[$metal5 getSpacing] + [$metal5 getWidth] / 2}]
            foreach track $metal5_grid {
                if {$track > [$box yMin] - $reach && $track < [$box yMax] + $reach} { dict set stripe_tracks $track 1 }
            }
        }
    }
}
set shared 0
foreach track $bus_tracks(Metal5) {
    if {[dict exists $via_tracks $track]} { incr shared }
}
figure stretch_supply Metal5_stripes $stripes Metal5_stripe_tracks [dict size $stripe_tracks] \
    Metal5_via_pads $via_pads Metal5_patches $patches Metal5_via_tracks [dict size $via_tracks] bus_tracks_past_vias $shared \
    TopMetal1_straps $topmetal1_straps

# clock trunks beside the bus
# A bus wire on the track next to a trunk wire, on the same layer and running alongside it, couples into the
# trunk over that length.
set bins [dict create]
set trunk_length [dict create]
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] eq "NULL"} continue
    set inside 0
    foreach segment [segments $net] {
        if {![in_stretch $segment]} continue
        set inside 1
        lassign $segment layer horizontal x1 y1 x2 y2
        dict incr trunk_length $layer [clipped_length $segment]
        set pitch [[$tech findLayer $layer] getPitch]
        set across [expr {$horizontal ? ($y1 + $y2) / 2 : ($x1 + $x2) / 2}]
        dict lappend bins "$layer $horizontal [expr {$across / (4 * $pitch)}]" $segment
    }
    incr trunk_nets $inside
}
set line {}
dict for {layer length} $trunk_length { lappend line $layer [um $length] }
figure stretch_trunk nets $trunk_nets {*}$line

set beside 0
set beside_bits [dict create]
foreach segment $bus_segments {
    lassign $segment bit part layer horizontal x1 y1 x2 y2
    set pitch [[$tech findLayer $layer] getPitch]
    if {$horizontal} {
        set across [expr {($y1 + $y2) / 2}]
        set half [expr {($y2 - $y1) / 2}]
    } else {
        set across [expr {($x1 + $x2) / 2}]
        set half [expr {($x2 - $x1) / 2}]
    }
    set bin [expr {$across / (4 * $pitch)}]
    foreach near [list [expr {$bin - 1}] $bin [expr {$bin + 1}]] {
        if {![dict exists $bins "$layer $horizontal $near"]} continue
        foreach trunk [dict get $bins "$layer $horizontal $near"] {
            lassign $trunk - - u1 v1 u2 v2
            if {$horizontal} {
                set gap [expr {abs(($v1 + $v2) / 2 - $across) - ($v2 - $v1) / 2 - $half}]
                set overlap [expr {min($x2, $u2) - max($x1, $u1)}]
            } else {
                set gap [expr {abs(($u1 + $u2) / 2 - $across) - ($u2 - $u1) / 2 - $half}]
                set overlap [expr {min($y2, $v2) - max($y1, $v1)}]
            }
            if {$overlap > 0 && $gap <= $pitch} {
                set beside [expr {$beside + $overlap}]
                dict incr beside_bits $bit $overlap
            }
        }
    }
}
set worst_bit -1
set worst_length 0
dict for {bit length} $beside_bits {
    if {$length > $worst_length} {
        set worst_length $length
        set worst_bit $bit
    }
}
figure stretch_beside_trunk_um [um $beside] bits [dict size $beside_bits] worst_bit $worst_bit [um $worst_length]
close $figures
