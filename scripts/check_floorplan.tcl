source flow/open.tcl
read_views
if {[info exists ::env(CHECK_DB)]} {
    read_db $::env(CHECK_DB)
} else {
    read_db $build/7_placed.odb
}
read_sdc $sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# A miss that signoff/pending lists as floorplan-NAME-LEVEL is reported as a failure and not counted.
set pending {}
if {[file exists signoff/pending]} {
    foreach line [split [read_file signoff/pending] \n] {
        if {[regexp {^(\S+)} $line -> key] && ![string match "#*" $key]} { lappend pending $key }
    }
}

proc check {name ok detail} {
    global failures pending level
    if {$ok} {
        puts "check $name pass $detail"
    } elseif {"floorplan-$name-$level" in $pending} {
        puts "check $name FAIL $detail, listed in signoff/pending as floorplan-$name-$level"
    } else {
        puts "check $name FAIL $detail"
        incr failures
    }
}

proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# true if the two boxes {x0 y0 x1 y1} overlap by more than a nanometre
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {min($ax1, $bx1) - max($ax0, $bx0) > 0.001 && min($ay1, $by1) - max($ay0, $by0) > 0.001}
}

proc bloat {box margin} {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

set die [box_um [$block getDieArea]]
lassign $die die_left die_bottom die_right die_top
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}

# macro orientation and place
if {$level eq "nsb_beam"} {
    set expected [list [macro_named *u_coef0*] R0 north [macro_named *u_pilot*] R0 north [macro_named *u_coef1*] MX south]
} else {
    lassign [macros_named *u_factor* 3] factor0 factor1 factor2
    set expected [list [macro_named *u_snap*] R0 north $factor0 R0 north $factor1 MX south $factor2 MX south]
    set beams [lsort -dictionary [lmap inst $macros {
        if {[[$inst getMaster] getName] ne $partition} continue
        $inst getName
    }]]
    foreach name $beams orientation {R0 MY MX R180} {
        set inst [$block findInst $name]
        check orientation/$name [expr {[$inst getOrient] eq $orientation}] "[$inst getOrient], plan $orientation"
    }
}
set die_middle [expr {($die_bottom + $die_top) / 2}]
foreach {inst orientation side} $expected {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set placed [expr {($y0 + $y1) / 2 > $die_middle ? "north" : "south"}]
    check orientation/[$inst getName] [expr {[$inst getOrient] eq $orientation && $placed eq $side}] \
        "[$inst getOrient] in the $placed half, plan $orientation in the $side half"
}

# outline
if {$level eq "nsb_top"} {
    set die_width [expr {$die_right - $die_left}]
    set die_height [expr {$die_top - $die_bottom}]
    set ratio [expr {$die_width / $die_height}]
    check outline/aspect [expr {$ratio >= $die_aspect_low && $ratio <= $die_aspect_high}] \
        [format "%.2f x %.2f um, %.2f:1, plan %.1f to %.1f" $die_width $die_height $ratio $die_aspect_low $die_aspect_high]
}

# keep-outs: no row and no cell within the halo of a macro
set rows [lmap row [$block getRows] { box_um [$row getBBox] }]
foreach inst $macros {
    set keep_out [bloat [box_um [$inst getBBox]] [expr {$macro_halo - 0.01}]]
    set intruders 0
    foreach row $rows { if {[overlaps $row $keep_out]} { incr intruders } }
    foreach cell $cells { if {[overlaps [box_um [$cell getBBox]] $keep_out]} { incr intruders } }
    check keep_out/[$inst getName] [expr {$intruders == 0}] "$intruders rows or cells within $macro_halo um"
}

# utilization of the rows, which the halos and the plan's keep-outs have already cut
set free 0.0
foreach row $rows {
    lassign $row x0 y0 x1 y1
    set free [expr {$free + ($x1 - $x0) * ($y1 - $y0)}]
}
set area 0.0
foreach cell $cells {
    set master [$cell getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$area / $free}]
if {[info exists ::env(CHECK_ROUTED)]} {
    # A routed database also holds the clock tree, repair and antenna cells, which fill the rows past the plan's
    # figure for placement (86.8% on release 1.3's routed top), so the figure is only reported here. The placed
    # database's check judges the plan, and a metal-only fix, which keeps every cell, has to report its start's.
    puts [format "check utilization reported %.1f%% of %.0f um2 of rows on a routed database, plan %.0f%% when placed" \
        [expr {100 * $utilization}] $free [expr {100 * ($level eq "nsb_beam" ? $beam_utilization : $band_utilization)}]]
} elseif {$level eq "nsb_beam"} {
    check utilization [expr {abs($utilization - $beam_utilization) <= 0.04}] \
        [format "%.1f%% of %.0f um2 of rows, plan %.0f%%" [expr {100 * $utilization}] $free [expr {100 * $beam_utilization}]]
} else {
    check utilization [expr {abs($utilization - $band_utilization) <= 0.04}] \
        [format "%.1f%% of %.0f um2 of rows, plan %.0f%%" [expr {100 * $utilization}] $free [expr {100 * $band_utilization}]]
}

# pin sides
if {$level eq "nsb_beam"} {
    lassign [partition_pin_span] pin_west pin_east
    set sides [list [get_ports *] bottom $pin_west $pin_east]
} else {
    set beam_height [um [[[ord::get_db] findMaster $partition] getHeight]]
    set band_bottom [expr {$die_bottom + $edge_gap_y + $beam_height}]
    set band_top [expr {$die_top - $edge_gap_y - $beam_height}]
    set sides [list [get_ports {clk_core rst_core_n s_axis_* scan_en scan_mode scan_in[*]}] left $band_bottom $band_top \
                    [get_ports {clk_link rst_link_n m_axis_* scan_out[*]}] right $band_bottom $band_top]
}
foreach {ports side low high} $sides {
    set wrong {}
    foreach port $ports {
        set bterm [$block findBTerm [get_full_name $port]]
        if {$bterm eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
        foreach pin [$bterm getBPins] {
            lassign [box_um [$pin getBBox]] x0 y0 x1 y1
            set x [expr {($x0 + $x1) / 2}]
            set y [expr {($y0 + $y1) / 2}]
            switch $side {
                bottom { set ok [expr {$y0 <= $die_bottom + 0.001 && $x >= $low - 0.001 && $x <= $high + 0.001}] }
                left { set ok [expr {$x0 <= $die_left + 0.001 && $y >= $low - 0.001 && $y <= $high + 0.001}] }
                right { set ok [expr {$x1 >= $die_right - 0.001 && $y >= $low - 0.001 && $y <= $high + 0.001}] }
            }
            if {!$ok} { lappend wrong [$bterm getName] }
        }
    }
    check pins/$side [expr {[llength $wrong] == 0}] [format "%d ports, %d off the %s edge from %.2f to %.2f %s" [llength $ports] [llength $wrong] $side $low $high [lrange $wrong 0 4]]
}

# scan flops and chains
set plain 0
foreach cell $cells {
    if {[string match sg13g2_df* [[$cell getMaster] getName]]} { incr plain }
}
check scan/swapped [expr {$plain == 0}] "$plain flops without scan"
set chains [expr {$level eq "nsb_beam" ? $beam_chains : $top_chains}]
dict for {clock count} $chains {
    set flops [llength [all_registers -clock $clock -edge_triggered -cells]]
    set per_chain [expr {int(ceil($flops / double($count)))}]
    check scan/$clock [expr {$per_chain < $chain_limit}] "$flops flops on $count chains, $per_chain a chain, under $chain_limit"
}

# stitched chains, as the chain list gives them
set stitched {}
set longest 0
set ends {}
set chain_file $build/scan_chains.txt
if {[file exists $chain_file]} {
    set channel [open $chain_file]
    foreach line [split [read $channel] \n] {
        if {[lindex $line 0] eq "chain"} {
            lassign $line - index clock input output length
            dict incr stitched $clock
            set longest [expr {max($longest, $length)}]
        } elseif {[lindex $line 0] eq "flop"} {
            dict set ends $index [lindex $line 1]
        }
    }
    close $channel
}
set expected $chains
if {$level eq "nsb_top"} { dict incr expected clk_core [expr {4 * [dict get $beam_chains clk_core]}] }
check scan/chains [expr {$stitched eq $expected && $longest < $chain_limit}] "chains by clock $stitched, plan $expected, longest $longest"
set first_stage_ends [lmap end [dict values $ends] { if {![string match {*.meta[\[$]*} $end]} continue; set end }]
check scan/ends [expr {[llength $first_stage_ends] == 0}] "[llength $first_stage_ends] chains end on a synchronizer's first stage"

# routing layers
set tech [ord::get_db_tech]
set limit [expr {$level eq "nsb_beam" ? $beam_signal_layers : $top_signal_layers}]
set top_signal [lindex [split $limit -] 1]
set top_supply [expr {$level eq "nsb_beam" ? "TopMetal1" : "TopMetal2"}]
set highest [[$tech findLayer $top_signal] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $highest} { lappend high_pins [$bterm getName] }
        }
    }
}
check layers/signal [expr {[llength $high_pins] == 0}] "signal layers up to $top_signal, [llength $high_pins] pins above"
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
check layers/supply [expr {$supply_layers eq [list $top_supply]}] "supply pins on $supply_layers, plan $top_supply"

puts "check_floorplan: $failures failed"
if {$failures} { exit 1 }
