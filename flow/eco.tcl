source flow/open.tcl
set corners {slow_1p08V_125C fast_1p32V_m40C}
set start $::env(ECO_START)
set patch $build/eco_patch.tcl

# the released routed top, timed with sign-off's parasitics
set ::clock_tree_built 1
read_views
read_db $start/final.odb
read_sdc $sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $corners { read_spef -corner $corner $::env(ECO_PARASITICS)/$corner.spef }
file mkdir $build/reports
report_clock_slacks $build/reports/eco.start.slack.txt
report_hold_slacks $build/reports/eco.start.hold.txt

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the start, for the change list
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_wires {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { dict set start_wires [$net getName] [[$net getWire] getLength] }
}

# The fill is taken out and put back where no new cell stands, under its own names.
set start_fill {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    lappend start_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental

# names as the database holds them, with the brackets of a flattened name escaped
proc odb_name {name} { string map {[ \\[ ] \\]} $name }

# membership of the cells that the ECO added, for loops over the whole block
proc added_set {} {
    global added
    set members {}
    foreach inst $added { dict set members $inst 1 }
    return $members
}

proc find_inst {name} {
    global block
    foreach candidate [list $name [odb_name $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} { return $inst }
    }
    error "eco: no instance $name in the start"
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc is_buffer {inst} { string match sg13g2_buf_* [[$inst getMaster] getName] }
proc is_sequential {inst} {
    set name [[$inst getMaster] getName]
    expr {[[$inst getMaster] isBlock] || [string match sg13g2_*df* $name] || [string match sg13g2_dl* $name]
          || [string match sg13g2_*lgcp* $name]}
}

# the nets that carry one signal: the net and those behind its buffers
proc copies {net} {
    set members [added_set]
    set found [list $net]
    for {set i 0} {$i < [llength $found]} {incr i} {
        foreach iterm [[lindex $found $i] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst] && ![dict exists $members $inst]} { lappend found [pin_net $inst X] }
        }
    }
    return $found
}

proc location {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc cell_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the copy of a signal whose nearest pin lies nearest the point
proc nearest_copy {net point} {
    lassign $point x y
    set best $net
    set best_distance 1e18
    foreach copy [copies $net] {
        foreach iterm [$copy getITerms] {
            if {![[$iterm getInst] isPlaced]} continue
            lassign [location $iterm] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $best_distance} {
                set best $copy
                set best_distance $distance
            }
        }
    }
    return $best
}

# The leaf nets of a clock: nets of the tree behind the port or gate, through its buffers and pairs of inverters,
# that reach register clock pins. Nets into the SRAMs' and partitions' clock pins come earlier in the tree, and
# a new clock gate on one of them put its register 0.9 ns ahead of the top's latest.
proc clock_leaves {source} {
    global block
    set bterm [$block findBTerm $source]
    if {$bterm ne "NULL"} {
        set root [$bterm getNet]
    } else {
        set root [pin_net [find_inst $source] GCLK]
    }
    set tree [list [list $root 0]]
    set leaves {}
    for {set i 0} {$i < [llength $tree]} {incr i} {
        lassign [lindex $tree $i] net inverted
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[is_buffer $inst]} {
                lappend tree [list [pin_net $inst X] $inverted]
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend tree [list [pin_net $inst Y] [expr {!$inverted}]]
            } elseif {[string match sg13g2_*df* $master]} {
                set leaf 1
            }
        }
        if {$leaf && !$inverted} { lappend leaves $net }
    }
    return $leaves
}

# patch: new cells of the changed cones, and the changed points that they drive
source $patch
set new_nets {}
proc patch_net {reference} {
    global block new_nets
    lassign $reference kind name pin
    switch $kind {
        new {
            if {![dict exists $new_nets $name]} {
                set net_name [expr {[$block findNet [odb_name $name]] eq "NULL" ? [odb_name $name] : "eco_$name"}]
                dict set new_nets $name [odb::dbNet_create $block $net_name]
            }
            return [dict get $new_nets $name]
        }
        port { return [[$block findBTerm $name] getNet] }
        net {
            foreach candidate [list $name [odb_name $name]] {
                set net [$block findNet $candidate]
                if {$net ne "NULL"} { return $net }
            }
            error "eco: no net $name in the start"
        }
        pin { return [pin_net [find_inst $name] $pin] }
        default { error "eco: reference $reference is resolved later" }
    }
}

set added {}
set clock_pins {}
set touched {}
foreach cell $eco_cells {
    lassign $cell name master connections
    set inst_name [expr {$name in $eco_added ? [odb_name $name] : "eco_$name"}]
    set inst [odb::dbInst_create $block [$db findMaster $master] $inst_name]
    if {$inst eq "NULL"} { error "eco: cannot add $inst_name of $master" }
    lappend added $inst
    foreach connection $connections {
        lassign $connection pin reference
        if {[lindex $reference 0] eq "clock"} {
            lappend clock_pins [list $inst $pin [lindex $reference 1]]
            continue
        }
        set net [patch_net $reference]
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] 1
    }
}
set changed_sinks 0
foreach sink $eco_sinks {
    lassign $sink name pin reference
    set net [patch_net $reference]
    if {$name eq "port"} {
        set bterm [$block findBTerm $pin]
        dict set touched [[$bterm getNet] getName] 1
        $bterm disconnect
        $bterm connect $net
    } else {
        set iterm [[find_inst $name] findITerm $pin]
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
        $iterm connect $net
    }
    incr changed_sinks
}
puts "eco: [llength $added] cells added, $changed_sinks pins of the start moved to their new nets"

# gates of the start left dead, with the diodes on their nets
set removed {}
set work [dict keys $touched]
while {[llength $work]} {
    set net [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getInst] getMaster] ne [$db findMaster $diode_cell]} {
            incr loads
        }
    }
    if {$loads || $driver eq "" || [is_sequential $driver] || [lsearch -exact $added $driver] >= 0} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $driver} continue
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend work {*}$inputs
    foreach input $inputs { dict set touched $input 1 }
}
puts "eco: [llength $removed] cells of the start left dead and removed"

# placement: each new cell at the centre of the pins it joins
proc joined_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst || ![[$other getInst] isPlaced]} continue
            lassign [location $other] x y
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {![llength $xs]} { return {} }
    list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
}
set unplaced $added
for {set pass 0} {$pass < 20 && [llength $unplaced]} {incr pass} {
    set waiting {}
    foreach inst $unplaced {
        set centre [joined_centre $inst]
        if {![llength $centre]} {
            lappend waiting $inst
            continue
        }
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
    set unplaced $waiting
}
if {[llength $unplaced]} { error "eco: [llength $unplaced] new cells join no placed pin" }

# The clock pins of new cells go on the nearest leaf of their clock that has room under the fanout limit, and
# each new register or clock gate stands beside that leaf's sinks, so that its clock wire is as short as theirs.
# A register behind a new clock gate stands beside the gate.
proc clock_sinks {net} {
    set count 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
    return $count
}

proc nearest_sink {net point} {
    set nearest {}
    set nearest_distance 1e18
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [location $iterm] px py
        set distance [expr {abs($px - [lindex $point 0]) + abs($py - [lindex $point 1])}]
        if {$distance < $nearest_distance} {
            set nearest [$iterm getInst]
            set nearest_distance $distance
        }
    }
    list $nearest $nearest_distance
}

set clock_iterms {}
foreach item $clock_pins {
    lassign $item inst pin source
    set point [cell_centre $inst]
    set best {}
    set best_distance 1e18
    foreach leaf [clock_leaves $source] {
        if {[clock_sinks $leaf] >= $cts_cluster_size} continue
        lassign [nearest_sink $leaf $point] nearest distance
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: clock $source has no leaf with room" }
    set box [[lindex [nearest_sink $best $point] 0] getBBox]
    # A new clock gate takes the net above its leaf, where that has room, so that the gate's own delay stands in
    # for the leaf buffer's and its register is not later than the leaf's.
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        set driver [$best getFirstOutput]
        if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
            set above [[[$driver getInst] findITerm A] getNet]
            if {[clock_sinks $above] < $cts_cluster_size} { set best $above }
        }
    }
    $inst setLocation [$box xMin] [$box yMin]
    [$inst findITerm $pin] connect $best
    dict set touched [$best getName] 1
    dict set clock_iterms [$inst findITerm $pin] 1
    puts [format "eco: %s/%s on clock leaf %s, whose nearest sink was %.1f um from the cell's first place" \
        [$inst getName] $pin [$best getName] [expr {$best_distance / double($dbu)}]]
}
foreach inst $added {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [dict exists $clock_iterms $clock]} continue
    foreach iterm [[$clock getNet] getITerms] {
        if {[$iterm isOutputSignal] && [lsearch -exact $added [$iterm getInst]] >= 0} {
            $inst setLocation {*}[[$iterm getInst] getLocation]
            dict set clock_iterms $clock 1
        }
    }
}

# inputs of new cells from the nearest copy of their signal
foreach inst $added {
    set point [cell_centre $inst]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [lsearch -exact [dict values $new_nets] $net] >= 0} continue
        if {[dict exists $clock_iterms $iterm]} continue
        set nearest [nearest_copy $net $point]
        if {$nearest ne $net} {
            $iterm disconnect
            $iterm connect $nearest
            dict set touched [$nearest getName] 1
        }
    }
}

# the port that a clock net comes from, through the tree's buffers and the clock gates
proc clock_port {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "eco: clock net [$net getName] has no driver" }
        set input [expr {[is_buffer $driver] || [string match sg13g2_inv_* [[$driver getMaster] getName]] ? "A" : "CLK"}]
        set net [[$driver findITerm $input] getNet]
    }
    [lindex [$net getBTerms] 0] getName
}

proc add_lockup {net clock_net point} {
    global block db lockups added
    set lockup [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] scan_lockup_eco_$lockups]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_eco_tie_$lockups]
    foreach inst [list $lockup $tie] {
        $inst setLocation {*}$point
        $inst setPlacementStatus PLACED
        lappend added $inst
    }
    [$lockup findITerm D] connect $net
    [$lockup findITerm GATE_N] connect $clock_net
    [$lockup findITerm RESET_B] connect [odb::dbNet_create $block scan_lockup_eco_reset_$lockups]
    [$tie findITerm L_HI] connect [[$lockup findITerm RESET_B] getNet]
    incr lockups
    return $lockup
}

# Scan: each new flop becomes its scan twin and follows the nearest chain flop of its clock, on its own leaf
# where one is near. A lockup latch stands where the chain changes clock branch, opening on the low phase of the
# launching branch, as the chains were stitched.
set chain_lines [split [string trim [read_file $start/scan_chains.txt]] \n]
set chain_clock {}
set clock {}
foreach line $chain_lines {
    if {[string match "chain *" $line]} { set clock [lindex $line 2] }
    if {[string match "flop *" $line]} { dict set chain_clock [lindex $line 1] $clock }
}
proc next_in_chain {lines} {
    set found {}
    foreach line [lrange $lines 0 end-1] next [lrange $lines 1 end] {
        if {[string match "flop *" $line]} { dict set found [lindex $line 1] $next }
    }
    return $found
}
set chain_next [next_in_chain $chain_lines]
set scan_enable [[$block findBTerm scan_en] getNet]
set lockups 0
foreach name $eco_registers {
    set flop [find_inst $name]
    set twin [dict get $scan_twins [[$flop getMaster] getName]]
    set connections {}
    foreach iterm [$flop getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set connections [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    set location [$flop getLocation]
    set index [lsearch -exact $added $flop]
    odb::dbInst_destroy $flop
    set flop [odb::dbInst_create $block [$db findMaster $twin] [odb_name $name]]
    $flop setLocation {*}$location
    $flop setPlacementStatus PLACED
    lset added $index $flop
    dict for {pin net} $connections { [$flop findITerm $pin] connect $net }

    # the nearest chain flop of the same clock, preferring one on the same leaf
    set clock_net [[$flop findITerm CLK] getNet]
    set domain [clock_port $clock_net]
    set point [cell_centre $flop]
    set best {}
    set best_cost 1e18
    foreach inst [$block getInsts] {
        set other [string map {\\ {}} [$inst getName]]
        if {$inst eq $flop || ![dict exists $chain_clock $other] || [dict get $chain_clock $other] ne $domain} continue
        # a lockup latch, where the branch changes, needs room on the previous flop's leaf
        set other_clock [[$inst findITerm CLK] getNet]
        if {$other_clock ne $clock_net && [clock_sinks $other_clock] >= $cts_cluster_size} continue
        lassign [cell_centre $inst] px py
        set cost [expr {abs($px - [lindex $point 0]) + abs($py - [lindex $point 1])}]
        if {$other_clock ne $clock_net} { set cost [expr {$cost + 100 * $dbu}] }
        # and one after the new flop, where the next flop is on another branch, needs room on the new flop's leaf
        if {$cost < $best_cost && [dict exists $chain_next $other]} {
            set next [dict get $chain_next $other]
            if {[string match "flop *" $next] && [[[find_inst [lindex $next 1]] findITerm CLK] getNet] ne $clock_net
                    && [clock_sinks $clock_net] >= $cts_cluster_size} continue
        }
        if {$cost < $best_cost} {
            set best $inst
            set best_cost $cost
        }
    }
    if {$best eq ""} { error "eco: no chain flop of clock $domain for $name" }
    set previous [string map {\\ {}} [$best getName]]
    set at [lsearch -exact $chain_lines "flop $previous"]

    # the next element's scan input moves from the previous flop's output to the new flop's
    set next [lindex $chain_lines [expr {$at + 1}]]
    set previous_net [pin_net $best Q]
    set previous_clock [[$best findITerm CLK] getNet]
    switch -glob -- $next {
        "flop *" {
            set next_inst [find_inst [lindex $next 1]]
            set next_pin [$next_inst findITerm SCD]
            set next_clock [[$next_inst findITerm CLK] getNet]
        }
        "lockup *" {
            set next_inst [find_inst [lindex $next 1]]
            set next_pin [$next_inst findITerm D]
            set next_clock {}
        }
        default {
            set chain_line [lsearch -inline -glob [lreverse [lrange $chain_lines 0 $at]] "chain *"]
            set port [lindex [regexp -inline {\[(\d+)\]} [lindex $chain_line 4]] 1]
            set next_pin [[find_inst scan_out_buffer_$port] findITerm A]
            set next_clock {}
        }
    }
    # Shift paths may hold delay cells or buffers between the previous flop and the next element, which stay
    # ahead of the new flop.
    set chain_net [$next_pin getNet]
    set path [list $previous_net]
    for {set i 0} {$i < [llength $path] && [lsearch -exact $path $chain_net] < 0} {incr i} {
        foreach iterm [[lindex $path $i] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && ([is_buffer $inst] || [string match sg13g2_dlygate* [[$inst getMaster] getName]])} {
                lappend path [pin_net $inst X]
            }
        }
    }
    if {[lsearch -exact $path $chain_net] < 0} { error "eco: the chain after $previous does not go on from its output" }
    set previous_net $chain_net
    set listing {}
    set scan_in $previous_net
    if {$previous_clock ne $clock_net} {
        set lockup [add_lockup $previous_net $previous_clock $point]
        set scan_in [pin_net $lockup Q]
        lappend listing "lockup [$lockup getName]"
    }
    lappend listing "flop $name"
    [$flop findITerm SCD] connect $scan_in
    [$flop findITerm SCE] connect [nearest_copy $scan_enable $point]
    set scan_out [pin_net $flop Q]
    if {[string match "lockup *" $next]} {
        [$next_inst findITerm GATE_N] disconnect
        [$next_inst findITerm GATE_N] connect $clock_net
        dict set touched [$previous_clock getName] 1
    } elseif {$next_clock ne "" && $next_clock ne $clock_net} {
        set lockup [add_lockup $scan_out $clock_net $point]
        set scan_out [pin_net $lockup Q]
        lappend listing "lockup [$lockup getName]"
    }
    $next_pin disconnect
    $next_pin connect $scan_out
    foreach net [list $previous_net $scan_in $scan_out [[$flop findITerm SCE] getNet] $clock_net $previous_clock] {
        dict set touched [$net getName] 1
    }
    set chain_lines [linsert $chain_lines [expr {$at + 1}] {*}$listing]
    set chain_next [next_in_chain $chain_lines]
    dict set chain_clock $name $domain
    puts [format "eco: %s spliced after %s on %s, %.1f um away, %d lockup latches" $name $previous $domain \
        [expr {$best_cost / double($dbu)}] [expr {[llength $listing] - 1}]]
}

# legalized with every start cell locked
set statuses {}
set members [added_set]
foreach inst [$block getInsts] {
    if {[dict exists $members $inst]} continue
    dict set statuses $inst [$inst getPlacementStatus]
    if {[$inst isPlaced]} { $inst setPlacementStatus LOCKED }
}
detailed_placement

# Repair of the new cells and the nets they joined, with every other cell and net of the start left as it is. The
# copied cones stand where their pins pulled them, so their long nets need buffers.
set start_nets {}
foreach inst [$block getInsts] {
    if {![dict exists $members $inst]} { $inst setDoNotTouch 1 }
}
set new_net_set {}
foreach net [dict values $new_nets] { dict set new_net_set $net 1 }
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![dict exists $new_net_set $net]} {
        $net setDoNotTouch 1
        lappend start_nets $net
    }
}
# Routed and extracted, the copied cones lost up to 0.15 ns against this placement estimate, so repair aims further
# past zero than the flow does.
set eco_setup_margin 0.4
read_built_constraints
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net $start_nets { $net setDoNotTouch 0 }
dict for {inst status} $statuses { $inst setPlacementStatus $status }
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} { lappend added $inst }
}
foreach net [$block getNets] {
    if {![dict exists $start_wires [$net getName]] || [$net getWire] eq "NULL"} { dict set touched [$net getName] 1 }
}

# chain lengths again
set out [open $build/scan_chains.txt w]
puts $out "# generated by flow/eco.tcl from $start/scan_chains.txt: the scan chains of $level after the ECO"
# a chain's header gives its length in its sixth field, except where a partition's chain stands in for it
proc with_length {header count} {
    set fields [split $header " "]
    if {[lindex $fields 6] eq "partition"} { return $header }
    join [lreplace $fields 5 5 $count] " "
}
set count 0
set header -1
set lines {}
foreach line $chain_lines {
    if {[string match "#*" $line]} continue
    if {[string match "chain *" $line]} {
        if {$header >= 0} { lset lines $header [with_length [lindex $lines $header] $count] }
        set header [llength $lines]
        set count 0
    } elseif {[string match "flop *" $line]} {
        incr count
    }
    lappend lines $line
}
if {$header >= 0} { lset lines $header [with_length [lindex $lines $header] $count] }
puts $out [join $lines \n]
close $out

global_connect

# routing: the touched nets are taken up and routed again with the new ones
dict for {name -} $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $build/reports/eco.congestion.rpt
repair_antennas $diode_cell -ratio_margin $antenna_margin
set statuses {}
set members [added_set]
foreach inst [$block getInsts] {
    dict set statuses $inst [$inst getPlacementStatus]
    if {[$inst isPlaced] && ![dict exists $members $inst] && [[$inst getMaster] getName] ne $diode_cell} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {inst status} $statuses { $inst setPlacementStatus $status }

# start fill that no new cell overlaps, under its own name, and new fill in the gaps left
proc overlaps {box x1 y1 x2 y2} {
    expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}
set new_boxes [lmap inst $added { $inst getBBox }]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $diode_cell && ![dict exists $start_cells [$inst getName]]} { lappend new_boxes [$inst getBBox] }
}
set kept_fill 0
foreach fill $start_fill {
    lassign $fill name master x y orient
    set master [$db findMaster $master]
    set x2 [expr {$x + [$master getWidth]}]
    set y2 [expr {$y + [$master getHeight]}]
    set clear 1
    foreach box $new_boxes {
        if {[overlaps $box $x $y $x2 $y2]} {
            set clear 0
            break
        }
    }
    if {!$clear} continue
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr kept_fill
}
puts "eco: $kept_fill of [llength $start_fill] fill cells of the start kept"
filler_placement -prefix ECO_FILLER_ $filler_cells
global_connect
check_placement -verbose
detailed_route -output_drc $build/reports/eco.drc.rpt -verbose 1

# change list
set end_cells {}
foreach inst [$block getInsts] {
    dict set end_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set out [open $build/reports/eco.changes.txt w]
set counts {added 0 removed 0 resized 0 moved 0 rerouted 0}
dict for {name cell} $end_cells {
    if {![dict exists $start_cells $name]} {
        puts $out "added $name [lindex $cell 0]"
        dict incr counts added
    } elseif {[lindex [dict get $start_cells $name] 0] ne [lindex $cell 0]} {
        puts $out "resized $name [lindex [dict get $start_cells $name] 0] [lindex $cell 0]"
        dict incr counts resized
    } elseif {[dict get $start_cells $name] ne $cell} {
        puts $out "moved $name"
        dict incr counts moved
    }
}
dict for {name cell} $start_cells {
    if {![dict exists $end_cells $name]} {
        puts $out "removed $name [lindex $cell 0]"
        dict incr counts removed
    }
}
set layers {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getWire] eq "NULL" || ([dict exists $start_wires $name] && [dict get $start_wires $name] == [[$net getWire] getLength])} continue
    puts $out "rerouted $name"
    dict incr counts rerouted
}
close $out
dict for {kind count} $counts { puts "eco: cells or nets $kind $count" }

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
