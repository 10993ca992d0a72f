source flow/open.tcl
open_stage 6_spares

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set buffer_master [$db findMaster sg13g2_buf_2]

proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    return [$bterm getNet]
}

proc is_buffer {inst} { string match sg13g2_buf_* [[$inst getMaster] getName] }

# the pins that a net reaches, or is driven from, through the buffers that placement put on it
proc through_buffers {net direction} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne $direction} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            set next [expr {$direction eq "INPUT" ? "X" : "A"}]
            lappend found {*}[through_buffers [[$inst findITerm $next] getNet] $direction]
        } else {
            lappend found $iterm
        }
    }
    return $found
}

proc pin_location {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {point inst} {
    lassign $point x y
    lassign [$inst getLocation] cell_x cell_y
    expr {abs($x - $cell_x) + abs($y - $cell_y)}
}

proc add_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# partition scan ports at the top
# Chains 0 to 31 are the partitions' own, eight each, in the order of the partitions' names.
set chain_lines {}
if {$level eq "nsb_top"} {
    set beams [lsort -dictionary [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $partition} continue
        $inst getName
    }]]
    set port 0
    foreach name $beams {
        set inst [$block findInst $name]
        for {set i 0} {$i < [dict get $beam_chains clk_core]} {incr i} {
            foreach pin [list scan_in\[$i\] scan_out\[$i\]] top [list scan_in\[$port\] scan_out\[$port\]] direction {INPUT OUTPUT} {
                set reached [lmap iterm [through_buffers [port_net $top] $direction] { $iterm getName }]
                if {$reached ne [list [[$inst findITerm $pin] getName]]} { error "$top reaches $reached, not $name/$pin" }
            }
            lappend chain_lines "chain $port clk_core scan_in\[$port\] scan_out\[$port\] 0 partition $name $i"
            incr port
        }
    }
    set chains $top_chains
} else {
    set port 0
    set chains $beam_chains
}

# synchronizer first stages
# A first stage goes into its chain just ahead of its own second stage, so that its output feeds nothing else
# and no chain ends on it.
set first_stages {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {![string match {*.meta[$\\]*} [$inst getName]]} continue
    set second {}
    foreach iterm [[net_of $inst Q] getITerms] {
        set load [$iterm getInst]
        if {[string match sg13g2_sdf* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} { lappend second $load }
    }
    if {[llength $second] != 1} { error "synchronizer stage [$inst getName] drives [llength $second] flops" }
    dict set first_stages [$inst getName] [lindex $second 0]
}
puts "scan: [dict size $first_stages] synchronizer first stages"

# A unit is a flop, or a first stage with its second stage. Units are taken in a serpentine over bands of
# rows, one clock branch after another, so that each chain is compact and changes branch rarely.
set band [expr {round(30.0 * $dbu)}]
proc serpentine {units} {
    global band
    set keyed {}
    foreach unit $units {
        lassign [[lindex $unit 0] getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
    }
    lmap item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] { lindex $item 2 }
}

set stitched 0
set lockups 0
dict for {clock count} $chains {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    set seconds [lmap inst [dict values $first_stages] { $inst getName }]
    set branches {}
    foreach inst $flops {
        set name [$inst getName]
        if {$name in $seconds} continue
        set unit [list $inst]
        if {[dict exists $first_stages $name]} { lappend unit [dict get $first_stages $name] }
        dict lappend branches [[net_of $inst CLK] getName] $unit
    }

    # branches in serpentine order of the first flop of their first unit, each in its own serpentine
    set ordered {}
    foreach branch [dict keys $branches] { lappend ordered [list [lindex [serpentine [dict get $branches $branch]] 0 0] $branch] }
    set sequence {}
    set total 0
    foreach pair [serpentine $ordered] {
        foreach unit [serpentine [dict get $branches [lindex $pair 1]]] {
            lappend sequence $unit
            incr total [llength $unit]
        }
    }

    # cut into chains of equal length, at unit boundaries
    set length [expr {int(ceil($total / double($count)))}]
    if {$length >= $chain_limit} { error "$clock: $total flops on $count chains exceed $chain_limit a chain" }
    set position 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set units {}
        set flops 0
        while {$position < [llength $sequence] && $flops < $length} {
            set unit [lindex $sequence $position]
            lappend units $unit
            incr flops [llength $unit]
            incr position
        }

        # The chain runs in the direction that puts its ends nearer its own ports, which keeps the port paths
        # short within their share of the period.
        set into [pin_location scan_in\[$port\]]
        set out [pin_location scan_out\[$port\]]
        set first [lindex $units 0 0]
        set last [lindex $units end end]
        if {[distance $into $last] + [distance $out $first] < [distance $into $first] + [distance $out $last]} {
            set units [lreverse $units]
        }
        set members [concat {*}$units]

        # stitch, with a lockup latch where the chain changes clock branch
        # The latch opens on the low phase of the launching branch, which gives the next branch half a
        # cycle of hold margin whatever the skew between them.
        set previous_net [port_net scan_in\[$port\]]
        set previous_clock {}
        set listing {}
        foreach inst $members {
            set clock_net [net_of $inst CLK]
            if {$previous_clock ne "" && $clock_net ne $previous_clock} {
                lassign [$inst getLocation] x y
                set lockup [add_cell $lockup_master scan_lockup_$lockups $x $y]
                set tie [add_cell $tie_master scan_lockup_tie_$lockups $x $y]
                reconnect $lockup D $previous_net
                reconnect $lockup GATE_N $previous_clock
                reconnect $lockup RESET_B [net_of $tie L_HI]
                set previous_net [net_of $lockup Q]
                lappend listing "lockup [$lockup getName]"
                incr lockups
            }
            reconnect $inst SCD $previous_net
            set previous_net [net_of $inst Q]
            set previous_clock $clock_net
            lappend listing "flop [string map {\\ {}} [$inst getName]]"
            incr stitched
        }

        # the chain's last flop drives scan_out through a buffer in place of the tie cell and its buffers
        set out_net [port_net scan_out\[$port\]]
        set tie [lindex [through_buffers $out_net OUTPUT] 0]
        if {![string match sg13g2_tielo [[[$tie getInst] getMaster] getName]]} { error "scan_out\[$port\] is driven by [$tie getName]" }
        set dead [list [$tie getInst]]
        set net [$tie getNet]
        while {$net ne $out_net} {
            set buffer [[lindex [lmap iterm [$net getITerms] { if {[[$iterm getMTerm] getName] ne "A"} continue; set iterm }] 0] getInst]
            lappend dead $buffer
            set net [[$buffer findITerm X] getNet]
        }
        foreach inst $dead {
            set inner [[$inst findITerm [expr {[is_buffer $inst] ? "X" : "L_LO"}]] getNet]
            odb::dbInst_destroy $inst
            if {$inner ne $out_net && [llength [$inner getITerms]] == 0} { odb::dbNet_destroy $inner }
        }
        lassign [[lindex $members end] getLocation] x y
        set buffer [add_cell $buffer_master scan_out_buffer_$port $x $y]
        reconnect $buffer A $previous_net
        reconnect $buffer X $out_net
        lappend chain_lines "chain $port $clock scan_in\[$port\] scan_out\[$port\] [llength $members]" {*}$listing
        incr port
    }
}

# full scan: every scan flop of the level is on a chain
set flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr flops }
}
if {$flops != $stitched} { error "$stitched of $flops scan flops stitched" }
puts "scan: $stitched flops on [expr {$port}] chains, $lockups lockup latches"

set out [open $build/scan_chains.txt w]
puts $out "# generated by flow/scan_chains.tcl: the scan chains of $level, each from scan_in to scan_out"
puts $out [join $chain_lines \n]
close $out

global_connect
save_stage 6_scan_chains
