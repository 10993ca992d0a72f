source flow/open.tcl
set corners {slow_1p08V_125C fast_1p32V_m40C}
open_stage 7_placed

set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $build/reports

proc is_sram {inst} {
    global srams
    expr {[[$inst getMaster] getName] in $srams}
}

proc is_register {inst} { string match sg13g2_sdf* [[$inst getMaster] getName] }

# srams off the tree
# Each SRAM leaves the tree while it is built and then joins the leaf of its own read registers, so that
# the read data is launched and taken on one clock edge.
set read_registers {}
foreach inst [$block getInsts] {
    if {![is_sram $inst]} continue
    set registers {}
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[is_register [$load getInst]] && [[$load getMTerm] getName] eq "D"} { lappend registers [$load getInst] }
        }
    }
    if {![llength $registers]} { error "[$inst getName] has no read register" }
    dict set read_registers [$inst getName] $registers
    [$inst findITerm A_CLK] disconnect
}

# tree
# The kit's fanout limit of 8 binds the clock nets too, so leaf clusters take 8 sinks at most. The trunks get
# their own rule below, so the builder adds none.
# The tree is built to the settings' clock slew, and the port budgets below read the constraints again.
set_cts_config -sink_clustering_size $cts_cluster_size -distance_between_buffers $cts_buffer_distance
set_max_transition -clock_path $cts_clock_slew [all_clocks]
if {[llength $cts_buffers]} {
    clock_tree_synthesis -max_skew $cts_max_skew -apply_ndr none -buf_list $cts_buffers
} else {
    clock_tree_synthesis -max_skew $cts_max_skew -apply_ndr none
}

# full leaves on 2x buffers
# The builder drives some full leaves of 8 flops from 1x buffers, whose edge at the top reached 154 ps at
# the typical corner against sign-off's 150 ps. A 1x leaf of 5 flops or fewer stays, at 106 ps or less.
set upsized 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_buf_1" || ![string match clkbuf* [$inst getName]]} continue
    if {[llength [[[$inst findITerm X] getNet] getITerms]] - 1 <= 5} continue
    $inst swapMaster [$db findMaster sg13g2_buf_2]
    incr upsized
}
puts "clock: $upsized full leaves moved from 1x to 2x buffers"

# srams on the tree of their read registers
# Each SRAM joins the lowest clock net above the leaves of all its read registers, so that the read path
# shares its clock up to there and the SRAM's edge comes a little ahead of the registers'. A net that
# already drives 8 pins passes the SRAM up to the next.
set tree_cells {sg13g2_buf {A X} sg13g2_inv {A Y} sg13g2_slgcp {CLK GCLK} sg13g2_lgcp {CLK GCLK}}
proc tree_pins {inst} {
    global tree_cells
    set kind [join [lrange [split [[$inst getMaster] getName] _] 0 1] _]
    if {![dict exists $tree_cells $kind]} { return {} }
    dict get $tree_cells $kind
}

# the clock nets above a register's leaf that carry its edge unchanged, leaf first
proc nets_above {net} {
    set path [list $net]
    set inverted 0
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set pins [tree_pins [$driver getInst]]
        if {![llength $pins]} break
        if {[lindex $pins 1] eq "Y"} { set inverted [expr {!$inverted}] }
        set net [[[$driver getInst] findITerm [lindex $pins 0]] getNet]
        if {!$inverted} { lappend path $net }
    }
    return $path
}

dict for {name registers} $read_registers {
    set paths [lmap register $registers { nets_above [[$register findITerm CLK] getNet] }]
    set shared {}
    foreach net [lindex $paths 0] {
        set everywhere 1
        foreach path $paths { if {$net ni $path} { set everywhere 0; break } }
        if {$everywhere} { lappend shared $net }
    }
    if {![llength $shared]} { error "$name: its read registers share no clock net" }
    set chosen {}
    foreach net $shared {
        if {[llength [$net getITerms]] <= 8} { set chosen $net; break }
    }
    if {$chosen eq ""} { error "$name: every clock net above its read registers already drives 8 pins" }
    set clock_pin [[$block findInst $name] findITerm A_CLK]
    $clock_pin connect $chosen

    # A buffer beside the clock pin keeps the SRAM's edge sharp, since the chosen net can span much of the level.
    set box [$clock_pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins [string map {\\ {}} $name]/A_CLK] -location [list $x $y] \
        -buffer_name sram_clock -net_name sram_clock

    # The chosen net takes the wire to the SRAM after the builder sized its driver, up to a millimetre of it at
    # the top, where an 8x driver left 0.41 ns of transition at the SRAM's buffer with the slow corner's wire, so
    # the driver takes the kit's 16x cell.
    set driver [[$chosen getFirstOutput] getInst]
    if {[regexp {^(sg13g2_(buf|inv))_([0-9]+)$} [[$driver getMaster] getName] -> kind type size] && $size < 16} {
        replace_cell [$driver getName] ${kind}_16
    }
    puts "clock: $name on [$chosen getName] from [[$driver getMaster] getName], [lsearch $shared $chosen] nets above the lowest shared one"
}

# partitions' clock pins against the top's registers
# The builder takes a partition's clock pin as one sink, though its registers lie another 0.8 to 1.1 ns behind it.
# On the top of release 1.1 they came 0.5 ns ahead of the top's own registers, which took the flat skew to 0.93
# ns and the input ports' flat hold to -0.1 ns. Buffers ahead of each clock pin bring the middle of a partition's
# registers to the middle of the top's, a stage at a time, by the spread that the partition's own report gives.
# The routed top's registers come about 0.3 ns later against the partitions' pins than this estimate gives, so the
# partitions' middle is brought a stage later than the top's.
if {$level eq "nsb_top"} {
    read_built_constraints
    estimate_parasitics -placement
    set inside [split [string trim [read_file build/$partition/reports/final.clock.txt]] \n]
    set inside [lsearch -inline $inside "clk_core *"]
    set inside_middle [expr {([dict get [lrange $inside 1 end] earliest] + [dict get [lrange $inside 1 end] latest]) / 2}]
    set earliest 1e9
    set latest -1e9
    foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {[[$inst getMaster] isBlock]} continue
        set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
        set earliest [expr {min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
    }
    set top_middle [expr {($earliest + $latest) / 2}]
    set dbu [$block getDbUnitsPerMicron]
    foreach beam [lsort [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] ne $partition} continue; $inst getName }]] {
        set pin [get_pins $beam/clk_core]
        set box [[[$block findInst $beam] findITerm clk_core] getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        set stages 0
        while {$stages < 12} {
            set middle [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2 + $inside_middle}]
            if {$middle >= $top_middle + $partition_clock_lateness - $partition_clock_stage / 2} break
            insert_buffer -buffer_cell $partition_clock_buffer -load_pins $pin -location $location \
                -buffer_name partition_clock -net_name partition_clock
            estimate_parasitics -placement
            incr stages
        }
        puts [format "clock: %s clock pin %d stages later, its registers' middle at %.3f ns against the top's %.3f ns" \
            $beam $stages $middle $top_middle]
    }
    detailed_placement
}

# trunk rule
# Every clock net that drives a buffer, an inverter, a clock gate or a partition's clock pin is a trunk, from
# the root down to the nets of the last buffers above the registers.
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
set pending [lmap clock [all_clocks] { [$block findBTerm [get_full_name [get_property $clock sources]]] getNet }]
set trunks 0
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set trunk 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $partition} {
            set trunk 1
            continue
        }
        lassign [tree_pins $inst] input output
        if {$input eq "" || [[$iterm getMTerm] getName] ne $input} continue
        set trunk 1
        set next [[$inst findITerm $output] getNet]
        if {$next ne "NULL"} { lappend pending $next }
    }
    if {$trunk} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    }
}
puts "clock: $trunks trunk nets on the double width and spacing rule"

# port budgets against the built tree
read_built_constraints

# setup and hold repair at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin $tree_setup_margin
set area_before_hold [cell_area]
repair_timing -hold -hold_margin $hold_margin
set area_after_hold [cell_area]
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
set report $build/reports/9_clock_tree.timing.txt
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 1 -digits 3 >> $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_clock_slacks $build/reports/9_clock_tree.slack.txt
report_hold_slacks $build/reports/9_clock_tree.hold_slack.txt
report_clock_tree $build/reports/9_clock_tree.clock.txt
set out [open $build/reports/9_clock_tree.hold.txt w]
set hold_area [expr {$area_after_hold - $area_before_hold}]
puts $out [format "hold_buffers %.1f um2 of %.1f um2 %.2f %%" $hold_area $area_after_hold [expr {100 * $hold_area / $area_after_hold}]]
close $out

save_stage 9_clock_tree
