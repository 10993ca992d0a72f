source flow/open.tcl
set corners {slow_1p08V_125C fast_1p32V_m40C}
set ::clock_tree_built 1
set start $::env(ECO_START)

# the start, as routed and signed off
read_views
read_db $start/final.odb
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/reports
check_spares $start/spares.txt $build/reports/spares.start.txt

source $build/eco_taps.tcl
source $build/eco_gates.tcl

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    global dbu
    expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($dbu)}
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "eco: net [$net getName] has no driving cell"
}

# free spares by cell, but for those whose pins an earlier try found shut in by held wiring
set excluded {}
if {[info exists ::env(ECO_EXCLUDED)] && [file exists $::env(ECO_EXCLUDED)]} {
    set excluded [split [string trim [read_file $::env(ECO_EXCLUDED)]] \n]
}
set free {}
set spare_lines {}
foreach spare [read_spare_list $start/spares.txt] {
    lassign $spare name cell group
    dict set spare_lines $name $spare
    if {$name ni $excluded} { dict lappend free $cell $name }
}
if {[llength $excluded]} { puts "eco: [llength $excluded] spares left out, their pins shut in: $excluded" }

# taps
set tap_nets {}
set tap_kind {}
set register_clock ""
set reset_pattern ""
foreach tap $eco_taps {
    lassign $tap port kind source nets
    set source [lindex $source 0]
    dict set tap_kind $port $kind
    switch $kind {
        register { set register_clock $source; set register_port $port }
        register_reset { set reset_pattern $source }
        register_d { set register_d_port $port }
        d_moved {
            set moved_port $port
            set moved_source $source
            set moved_inst [$block findInst $source]
            if {$moved_inst eq "NULL"} { error "eco: no register $source" }
        }
        default {
            # copies wired on TopMetal1 are left where another serves, so that the fix keeps off that mask
            set found {}
            set below {}
            foreach name $nets {
                set net [$block findNet $name]
                if {$net eq "NULL"} { error "eco: no net $name for $port" }
                lappend found $net
                if {$name ni $eco_top_layer_nets} { lappend below $net }
            }
            dict set tap_nets $port [expr {[llength $below] ? $below : $found}]
        }
    }
}
foreach needed {register_port register_d_port moved_port} {
    if {![info exists $needed]} { error "eco: the taps name no $needed" }
}

# gates by name, and the gates on each port or internal net
set gate_cells {}
set gate_pins {}
set net_gates {}
foreach gate $eco_gates {
    lassign $gate name cell pins
    dict set gate_cells $name $cell
    dict set gate_pins $name $pins
    foreach pair $pins { dict lappend net_gates [lindex $pair 1] $name }
}

# The flop: a free spare flop whose clock comes from the named port through buffers and inverters alone, so that
# it sits on the ungated tree and keeps its clock, scan enable and chain pins, and whose output's chain wire
# keeps off TopMetal1 where another serves, since that net is routed again.
set anchor {0 0}
set count 0
dict for {port nets} $tap_nets {
    lassign [center [driver_inst [lindex $nets 0]]] x y
    set anchor [list [expr {[lindex $anchor 0] + $x}] [expr {[lindex $anchor 1] + $y}]]
    incr count
}
set anchor [list [expr {[lindex $anchor 0] / $count}] [expr {[lindex $anchor 1] / $count}]]
set reset_registers {}
foreach inst [$block getInsts] {
    if {[string match $reset_pattern [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"} { lappend reset_registers $inst }
}
if {![llength $reset_registers]} { error "eco: no register matches $reset_pattern" }
proc nearest_register {place} {
    global reset_registers
    set best ""
    set best_gap 1e9
    foreach inst $reset_registers {
        set gap [distance [center $inst] $place]
        if {$gap < $best_gap} { set best $inst; set best_gap $gap }
    }
    list $best $best_gap
}
set flop_candidates {}
foreach cell [dict keys $free] {
    if {![string match sg13g2_sdf* $cell]} continue
    foreach name [dict get $free $cell] {
        set inst [$block findInst $name]
        set clock [spare_driver [[$inst findITerm CLK] getNet] {sg13g2_buf_* sg13g2_inv_*}]
        if {$clock eq [list port $register_clock]} { lappend flop_candidates $inst }
    }
}
if {![llength $flop_candidates]} { error "eco: no free spare flop on the $register_clock tree" }
set below {}
foreach inst $flop_candidates {
    if {[[[$inst findITerm Q] getNet] getName] ni $eco_top_layer_nets} { lappend below $inst }
}
if {[llength $below]} { set flop_candidates $below }
set flop ""
set best_gap 1e9
foreach inst $flop_candidates {
    set gap [expr {[distance [center $inst] $anchor] + [lindex [nearest_register [center $inst]] 1]}]
    if {$gap < $best_gap} { set flop $inst; set best_gap $gap }
}

# where each port stands: input taps at their driver, the flop's Q at the flop, outputs at their sink
proc port_place {port} {
    global chosen_net register_port flop register_d_port moved_port moved_inst
    if {$port eq $register_port || $port eq $register_d_port} { return [center $flop] }
    if {$port eq $moved_port} { return [center $moved_inst] }
    if {[dict exists $chosen_net $port]} { return [center [driver_inst [dict get $chosen_net $port]]] }
    return {}
}

# where things stand: spares and the pins of every net that a tap may take
set spare_place {}
dict for {cell names} $free {
    foreach name $names { dict set spare_place $name [center [$block findInst $name]] }
}
set net_points {}
dict for {port nets} $tap_nets {
    foreach net $nets {
        dict set net_points $net [lmap iterm [$net getITerms] { center [$iterm getInst] }]
    }
}

proc nearest_gap {place points} {
    set gap 1e9
    foreach point $points { set gap [expr {min($gap, [distance $place $point])}] }
    return $gap
}

proc span {points} {
    global dbu
    if {[llength $points] < 2} { return 0.0 }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}
}

# A branch added to a tap counts three times, so that gates stand by their taps and the long wires fall on the
# patch's own nets, which a spare buffer can drive. A tap already at the kit's fanout limit takes no load.
set tap_weight 3.0
set max_fanout 8
dict for {port nets} $tap_nets {
    set open {}
    foreach net $nets { if {[llength [$net getITerms]] - 1 < $max_fanout} { lappend open $net } }
    if {![llength $open]} { error "eco: every copy of $port is at the fanout limit" }
    dict set tap_nets $port $open
}

# Wire of a placement, in um: the half perimeter of each net that the patch makes, with the flop and the moved
# register's pin where they join it, and from each gate to the nearest pin of each tap it reads. The flop's
# reset adds its way to the nearest reset register.
proc patch_wire {placed flop} {
    global gate_pins net_gates spare_place tap_nets net_points register_port register_d_port moved_port moved_inst tap_weight
    set wire [lindex [nearest_register [center $flop]] 1]
    set internal {}
    dict for {name pins} $gate_pins {
        set place [dict get $spare_place [dict get $placed $name]]
        foreach pair $pins {
            set port [lindex $pair 1]
            if {[dict exists $tap_nets $port]} {
                set gap 1e9
                foreach net [dict get $tap_nets $port] { set gap [expr {min($gap, [nearest_gap $place [dict get $net_points $net]])}] }
                set wire [expr {$wire + $tap_weight * $gap}]
            } else {
                dict lappend internal $port $place
            }
        }
    }
    dict for {port points} $internal {
        if {$port eq $register_port || $port eq $register_d_port} { lappend points [center $flop] }
        if {$port eq $moved_port} { lappend points [center $moved_inst] }
        set wire [expr {$wire + [span $points]}]
    }
    return $wire
}

# each tap with copies takes the copy nearest the gates that read it
proc choose_copies {placed} {
    global tap_nets net_gates net_points spare_place chosen_net
    dict for {port nets} $tap_nets {
        if {![dict exists $net_gates $port]} continue
        set best ""
        set best_gap 1e9
        foreach net $nets {
            set gap 0.0
            foreach gate [dict get $net_gates $port] {
                set gap [expr {$gap + [nearest_gap [dict get $spare_place [dict get $placed $gate]] [dict get $net_points $net]]}]
            }
            if {$gap < $best_gap} { set best $net; set best_gap $gap }
        }
        dict set chosen_net $port $best
    }
}

# The gates start at the free spare nearest the middle of what each joins, and then each gate and the flop in
# turn take the spare that makes the least wire, until a round moves nothing. Gates in $fixed keep their spare.
proc place_gates {fixed} {
    global gate_cells gate_pins net_gates free spare_place chosen_net flop flop_candidates tap_nets
    set placed $fixed
    set taken [dict values $fixed]
    foreach name [dict keys $gate_cells] {
        if {[dict exists $fixed $name]} continue
        set points {}
        foreach pair [dict get $gate_pins $name] {
            if {[dict exists $tap_nets [lindex $pair 1]]} continue
            set place [port_place [lindex $pair 1]]
            if {[llength $place]} { lappend points $place }
        }
        if {![llength $points]} { set points [list [center $flop]] }
        set x 0
        set y 0
        foreach point $points { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
        set target [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        set best ""
        set best_gap 1e9
        foreach spare [dict get $free [dict get $gate_cells $name]] {
            if {$spare in $taken} continue
            set gap [distance [dict get $spare_place $spare] $target]
            if {$gap < $best_gap} { set best $spare; set best_gap $gap }
        }
        if {$best eq ""} { error "eco: no free [dict get $gate_cells $name] left for $name" }
        lappend taken $best
        dict set placed $name $best
    }
    choose_copies $placed
    set wire [patch_wire $placed $flop]
    for {set round 0} {$round < 20} {incr round} {
        set moved 0
        foreach name [dict keys $gate_cells] {
            if {[dict exists $fixed $name]} continue
            set others {}
            dict for {gate spare} $placed { if {$gate ne $name} { lappend others $spare } }
            foreach spare [dict get $free [dict get $gate_cells $name]] {
                if {$spare in $others || $spare eq [dict get $placed $name]} continue
                set trial [dict replace $placed $name $spare]
                set trial_wire [patch_wire $trial $flop]
                if {$trial_wire < $wire - 0.01} { set placed $trial; set wire $trial_wire; set moved 1 }
            }
        }
        foreach inst $flop_candidates {
            set trial_wire [patch_wire $placed $inst]
            if {$trial_wire < $wire - 0.01} { set flop $inst; set wire $trial_wire; set moved 1 }
        }
        choose_copies $placed
        set wire [patch_wire $placed $flop]
        if {!$moved} break
    }
    return $placed
}

# Each net that the patch or its flop drives over more than $buffer_span um is driven through the free spare
# buffer nearest its driver, which takes all its loads, since a drive-1 spare on a long wire breaks the slew limit.
# An O21AI on 180 um of routed wire reached 0.83 ns at the slow corner, against 0.8.
set buffer_span 150.0
set buffer_cell sg13g2_buf_4
proc buffers_for {placed} {
    global gate_pins spare_place chosen_net register_port register_d_port moved_port moved_inst flop free buffer_span buffer_cell block
    set points {}
    set driver {}
    dict for {name pins} $gate_pins {
        set place [dict get $spare_place [dict get $placed $name]]
        foreach pair $pins {
            lassign $pair pin port
            if {[dict exists $chosen_net $port]} continue
            dict lappend points $port $place
            if {[[[$block findInst [dict get $placed $name]] findITerm $pin] isOutputSignal]} { dict set driver $port $place }
        }
    }
    dict set driver $register_port [center $flop]
    dict lappend points $register_port [center $flop]
    dict lappend points $register_d_port [center $flop]
    dict lappend points $moved_port [center $moved_inst]
    set taken [dict values $placed]
    set buffers {}
    dict for {port list} $points {
        if {[span $list] <= $buffer_span} continue
        set from [dict get $driver $port]
        set best ""
        set best_gap 1e9
        foreach spare [dict get $free $buffer_cell] {
            if {$spare in $taken} continue
            set gap [distance [dict get $spare_place $spare] $from]
            if {$gap < $best_gap} { set best $spare; set best_gap $gap }
        }
        if {$best eq ""} { error "eco: no free $buffer_cell left for $port" }
        lappend taken $best
        dict set buffers $port $best
    }
    return $buffers
}

# the connections of a placement: instance, pin and the net it takes (an existing net or a new one's name)
proc plan_of {placed buffers} {
    global gate_pins chosen_net register_port register_d_port moved_port moved_inst flop block
    set reset_net [[[lindex [nearest_register [center $flop]] 0] findITerm RESET_B] getNet]
    set plan {}
    dict for {name spare} $placed {
        foreach pair [dict get $gate_pins $name] {
            lassign $pair pin port
            set load [expr {![[[$block findInst $spare] findITerm $pin] isOutputSignal]}]
            if {$load && [dict exists $buffers $port]} {
                set net eco_${port}_buffered
            } elseif {$port eq $register_port} {
                set net [[$flop findITerm Q] getNet]
            } elseif {[dict exists $chosen_net $port]} {
                set net [dict get $chosen_net $port]
            } else {
                set net eco_$port
            }
            lappend plan [list $spare $pin $net]
        }
    }
    dict for {port spare} $buffers {
        lappend plan [list $spare A [expr {$port eq $register_port ? [[$flop findITerm Q] getNet] : "eco_$port"}]]
        lappend plan [list $spare X eco_${port}_buffered]
    }
    foreach {inst pin port} [list $flop D $register_d_port $moved_inst D $moved_port] {
        lappend plan [list [$inst getName] $pin [expr {[dict exists $buffers $port] ? "eco_${port}_buffered" : "eco_$port"}]]
    }
    lappend plan [list [$flop getName] RESET_B $reset_net]
    return $plan
}

# A pin of a dont_touch spare or tie net is moved with the flags lifted, and the flags are put back.
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set flags [list [$inst isDoNotTouch] [expr {$old ne "NULL" && [$old isDoNotTouch]}] [expr {$net ne "NULL" && [$net isDoNotTouch]}]]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} { $old setDoNotTouch 0 }
    if {$net ne "NULL"} { $net setDoNotTouch 0 }
    $iterm disconnect
    if {$net ne "NULL"} { $iterm connect $net }
    $inst setDoNotTouch [lindex $flags 0]
    if {$old ne "NULL"} { $old setDoNotTouch [lindex $flags 1] }
    if {$net ne "NULL"} { $net setDoNotTouch [lindex $flags 2] }
}

# Applies a plan and returns what undoes it: each pin's old net, and the nets made.
proc apply_plan {plan} {
    global block
    set undo {}
    set made {}
    foreach item $plan {
        lassign $item inst_name pin net
        set iterm [[$block findInst $inst_name] findITerm $pin]
        if {[string match eco_* $net]} {
            set found [$block findNet $net]
            if {$found eq "NULL"} {
                set found [odb::dbNet_create $block $net]
                lappend made $found
            }
            set net $found
        }
        lappend undo [list $iterm [$iterm getNet]]
        move_pin $iterm $net
    }
    list $undo $made
}

proc undo_plan {applied} {
    lassign $applied undo made
    foreach item [lreverse $undo] { move_pin {*}$item }
    foreach net $made { odb::dbNet_destroy $net }
}

# nets whose pins a plan changes, by name
proc plan_nets {plan} {
    global block
    set nets {}
    foreach item $plan {
        lassign $item inst_name pin net
        set old [[[$block findInst $inst_name] findITerm $pin] getNet]
        if {$old ne "NULL"} { lappend nets [$old getName] }
        lappend nets [expr {[string match eco_* $net] ? $net : [$net getName]}]
    }
    lsort -unique $nets
}

# The read path. The gate that takes the old response bit joins the flag into it; its candidates are the free
# spares of its cell nearest the response register, each timed with the rest of the patch placed around it.
foreach tap $eco_taps {
    if {[lindex $tap 1] eq "d" && [lindex [lindex $tap 2] 0] eq $moved_source} { set join_port [lindex $tap 0] }
}
set join ""
dict for {name pins} $gate_pins {
    foreach pair $pins { if {[lindex $pair 1] eq $join_port} { set join $name } }
}
if {$join eq ""} { error "eco: no gate reads $join_port" }
set join_cell [dict get $gate_cells $join]
set eco_read_candidates 6
set eco_read_radius 400.0
set eco_read_margin 0.2
set candidates {}
foreach spare [dict get $free $join_cell] {
    set gap [distance [center [$block findInst $spare]] [center $moved_inst]]
    if {$gap <= $eco_read_radius} { lappend candidates [list $gap $spare] }
}
set candidates [lrange [lsort -real -index 0 $candidates] 0 [expr {$eco_read_candidates - 1}]]
if {![llength $candidates]} { error "eco: no free $join_cell within $eco_read_radius um of [$moved_inst getName]" }

# Nets that any candidate changes are timed from the placement's estimate, and every other net keeps the
# start's extracted parasitics.
set chosen_net {}
dict for {port nets} $tap_nets { dict set chosen_net $port [lindex $nets 0] }
set changed {}
set first_flop $flop
foreach candidate $candidates {
    set flop $first_flop
    set placed [place_gates [dict create $join [lindex $candidate 1]]]
    dict set candidate_placed [lindex $candidate 1] $placed
    dict set candidate_taps [lindex $candidate 1] $chosen_net
    dict set candidate_flop [lindex $candidate 1] $flop
    set buffers [buffers_for $placed]
    dict set candidate_buffers [lindex $candidate 1] $buffers
    lappend changed {*}[plan_nets [plan_of $placed $buffers]]
}
set changed [lsort -unique $changed]
set out [open $build/eco_estimated.txt w]
puts $out [join $changed \n]
close $out
foreach corner $corners {
    exec python3 flow/eco_metal.py spef --spef $start/final.$corner.spef --exclude $build/eco_estimated.txt \
        --output $build/start.$corner.spef >@ stdout
}

# parasitics of a plan: the placement's estimate for the changed nets, the start's extraction for the rest
proc time_plan {} {
    global corners build
    estimate_parasitics -placement
    foreach corner $corners { read_spef -corner $corner $build/start.$corner.spef }
}

proc slack_to {pin delay corner} {
    set paths [find_timing_paths -to [get_pins $pin] -path_delay $delay -corner $corner]
    if {![llength $paths]} { error "eco: no $delay path to $pin" }
    get_property [lindex $paths 0] slack
}

set moved_pin "[$moved_inst getName]/D"
set flop_pin "[$flop getName]/D"
set table {}
foreach candidate $candidates {
    lassign $candidate gap spare
    set chosen_net [dict get $candidate_taps $spare]
    set flop [dict get $candidate_flop $spare]
    set plan [plan_of [dict get $candidate_placed $spare] [dict get $candidate_buffers $spare]]
    set applied [apply_plan $plan]
    time_plan
    set setup [slack_to $moved_pin max slow_1p08V_125C]
    set hold [slack_to $moved_pin min fast_1p32V_m40C]
    lappend table [list $spare $gap $setup $hold]
    puts [format "eco: read join %s at %.1f um: setup %+.3f ns, hold %+.3f ns" $spare $gap $setup $hold]
    undo_plan $applied
}

# the nearest candidate that leaves the margin
set pick ""
foreach row $table {
    if {[lindex $row 2] >= $eco_read_margin && [lindex $row 3] >= 0} { set pick [lindex $row 0]; break }
}
if {$pick eq ""} { error "eco: no candidate for $join leaves $eco_read_margin ns of setup" }
set placed [dict get $candidate_placed $pick]
set chosen_net [dict get $candidate_taps $pick]
set flop [dict get $candidate_flop $pick]
set buffers [dict get $candidate_buffers $pick]
lassign [nearest_register [center $flop]] reset_inst reset_gap
set reset_net [[$reset_inst findITerm RESET_B] getNet]
set reset_register [$reset_inst getName]
puts [format "eco: flop %s, reset from %s (%s, %.1f um), patch wire %.0f um" [$flop getName] [$reset_net getName] \
    $reset_register $reset_gap [patch_wire $placed $flop]]
set plan [plan_of $placed $buffers]
set touched [plan_nets $plan]
apply_plan $plan
time_plan
set flop_setup [slack_to $flop_pin max slow_1p08V_125C]
set flop_hold [slack_to $flop_pin min fast_1p32V_m40C]
set read_setup [slack_to $moved_pin max slow_1p08V_125C]
set read_hold [slack_to $moved_pin min fast_1p32V_m40C]
foreach corner $corners { file delete $build/start.$corner.spef }

# Ties that the used spares emptied stay in place with their output left open.
set used [list [$flop getName] {*}[dict values $placed] {*}[dict values $buffers]]
set emptied {}
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || [llength [$net getBTerms]]} continue
    set inst [[lindex $iterms 0] getInst]
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} { error "eco: net $name keeps only [$inst getName]" }
    lappend emptied [$inst getName]
    move_pin [lindex $iterms 0] NULL
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
}

# every changed net is routed again, and the rest keep their wires
set routed_again {}
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend routed_again $name
}
set out [open $build/eco_nets.txt w]
puts $out [join $routed_again \n]
close $out
write_db $build/eco_patched.odb
write_def $build/eco_patched.def

# lists: the used spares with their roles, and the spares left
set out [open $build/spares_used.txt w]
puts $out "# generated by flow/eco_metal.tcl: the spares that the ECO of $level took, with the pins it connected"
puts $out "# name cell group x_um y_um orientation role {pin net} ..."
set roles [dict create [$flop getName] "register $register_port"]
dict for {gate spare} $placed { dict set roles $spare "gate $gate" }
dict for {port spare} $buffers { dict set roles $spare "buffer of $port" }
foreach name [lsort -dictionary $used] {
    set connections {}
    foreach item $plan {
        if {[lindex $item 0] eq $name} {
            set net [lindex $item 2]
            lappend connections [list [lindex $item 1] [expr {[string match eco_* $net] ? $net : [$net getName]}]]
        }
    }
    puts $out "[dict get $spare_lines $name] [list [dict get $roles $name]] [join $connections { }]"
}
close $out
set out [open $build/spares.txt w]
puts $out "# generated by flow/eco_metal.tcl from $start/spares.txt: the spares of $level that the ECO left"
puts $out "# name cell group x_um y_um orientation"
foreach name [lsort -dictionary [dict keys $spare_lines]] {
    if {$name in $used || $name in $emptied} continue
    puts $out [dict get $spare_lines $name]
}
close $out

set out [open $build/reports/eco.plan.txt w]
puts $out "flop [$flop getName] reset [$reset_net getName] from $reset_register"
foreach row $table {
    puts $out [format "read_join_candidate %s %.1f um setup %+.3f hold %+.3f%s" {*}$row [expr {[lindex $row 0] eq $pick ? " taken" : ""}]]
}
puts $out [format "estimate read_path setup %+.3f hold %+.3f" $read_setup $read_hold]
puts $out [format "estimate flop_d setup %+.3f hold %+.3f" $flop_setup $flop_hold]
dict for {gate spare} $placed {
    puts $out [format "gate %s %s %s %.2f %.2f" $gate [dict get $gate_cells $gate] $spare {*}[lmap v [center [$block findInst $spare]] {expr {$v / double($dbu)}}]]
}
dict for {port net} $chosen_net { puts $out "tap $port [$net getName]" }
dict for {port spare} $buffers { puts $out "buffer $port $spare" }
puts $out "emptied_ties [llength $emptied] $emptied"
puts $out "spares_left_out [llength $excluded] $excluded"
puts $out "nets_routed_again [llength $routed_again]"
close $out
puts "eco: [llength $used] spares used, [llength $emptied] ties emptied, [llength $routed_again] nets to route"
