source flow/settings.tcl
set_thread_count $threads

proc liberty_files {corner} {
    global level partition srams build
    set files [list build/grade/$corner/sg13g2_stdcell.lib]
    foreach sram $srams { lappend files build/grade/$corner/$sram.lib }
    if {$level eq "nsb_top"} { lappend files build/$partition/abstract/$partition.$corner.lib }
    return $files
}

proc read_views {} {
    global kit srams level partition corners tech_lef cell_lef
    read_lef $tech_lef
    read_lef $cell_lef
    foreach sram $srams { read_lef $kit/sg13g2_sram/lef/$sram.lef }
    if {$level eq "nsb_top"} { read_lef build/$partition/abstract/$partition.lef }
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [liberty_files $corner] { read_liberty -corner $corner $file }
    }
}

# A copy of the extraction rules with every capacitance scaled for the corner. Columns two and three of a
# table row are capacitances, except in the resistance tables, where the second is a spacing.
proc corner_rules {corner} {
    global rules corner_capacitance build
    set scale [dict get $corner_capacitance $corner]
    file mkdir $build/rules
    set copy $build/rules/$corner.rules
    set out [open $copy w]
    set table ""
    foreach line [split [read_file $rules] \n] {
        if {[regexp {^Metal \d+ (\w+)} $line -> table]} {
            puts $out $line
            continue
        }
        set fields [regexp -all -inline {\S+} $line]
        if {$table ne "RESOVER" && [llength $fields] == 4 && [string is double -strict [lindex $fields 0]]} {
            lassign $fields distance coupling ground resistance
            set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $scale}] [expr {$ground * $scale}] $resistance]
        }
        puts $out $line
    }
    close $out
    return $copy
}

# each stage starts from the database of the one before
proc open_stage {previous} {
    global build sdc platform
    read_views
    read_db $build/$previous.odb
    read_sdc $sdc
    source $platform/setRC.tcl
}

source flow/spare_check.tcl

# from the spares' stage on, every stage holds them as they were made
proc save_stage {name} {
    global build spare_stages
    if {$name in $spare_stages} {
        file mkdir $build/reports
        check_spares $build/spares.txt $build/reports/spares.$name.txt
    }
    write_db $build/$name.odb
}

# the macros whose instance paths hold the pattern, such as *u_factor*, in the order of their names
proc macros_named {pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found [$inst getName] }
    }
    if {[llength $found] != $count} { error "expected $count macros matching $pattern, found [llength $found]" }
    lmap name [lsort -dictionary $found] { [ord::get_db_block] findInst $name }
}

proc macro_named {pattern} { lindex [macros_named $pattern 1] 0 }

# The partition's pins take its south edge east of u_coef1 and that macro's halo, in um, and east of the top's
# band SRAMs, which face the west partitions' pin edges. Pins under those SRAMs had to climb to Metal5 in the 2 um
# beside them, where the top's router left shorts.
proc partition_pin_span {} {
    global macro_halo pin_edge_clearance band_sram_west band_sram_spacing edge_gap_x
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set west [expr {[[[macro_named *u_coef1*] getBBox] xMax] / double($dbu) + $macro_halo + $pin_edge_clearance}]
    set sram_width [expr {[[[ord::get_db] findMaster RM_IHPSG13_1P_256x32_c2_bm_bist] getWidth] / double($dbu)}]
    set band_srams_east [expr {$band_sram_west + 2 * $sram_width + $band_sram_spacing - $edge_gap_x}]
    set west [expr {max($west, $band_srams_east + $macro_halo + $pin_edge_clearance)}]
    set east [expr {[[$block getDieArea] xMax] / double($dbu) - $pin_edge_clearance}]
    list $west $east
}

# worst and total negative setup slack of each clock, in ns
proc report_clock_slacks {file} {
    set out [open $file w]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set worst 0.0
        set total 0.0
        foreach end [find_timing_paths -path_delay max -path_group $name -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
            set slack [get_property $end slack]
            set worst [expr {min($worst, $slack)}]
            set total [expr {$total + $slack}]
        }
        foreach end [find_timing_paths -path_delay max -path_group $name -group_path_count 1] {
            set worst [get_property $end slack]
        }
        puts $out [format "%s wns %.3f tns %.3f" $name $worst $total]
        puts [format "slack: %s wns %.3f tns %.3f" $name $worst $total]
    }
    close $out
}

# area of the standard cells, fill aside, in um2
proc cell_area {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
    return $area
}

# area of the rows, in um2
proc row_area {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set area [expr {$area + [$box dx] * [$box dy] / double($dbu) / $dbu}]
    }
    return $area
}

# the net on an instance's pin, made for an open pin
proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Insertion delay and skew of each clock from its port to every register, at the slow corner. A register's
# arrival is taken midway between its early and late arrival. At the top, the registers inside each partition
# add the spread that the partition's own report gives to the arrival at its clock pin.
proc report_clock_tree {file {partition_report 9_clock_tree.clock.txt}} {
    global level partition
    set block [ord::get_db_block]
    set inside {}
    if {$level eq "nsb_top"} {
        foreach line [split [read_file build/$partition/reports/$partition_report] \n] {
            if {[llength $line] == 9} { dict set inside [lindex $line 0] [lrange $line 1 end] }
        }
    }
    set out [open $file w]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set count 0
        set earliest 1e9
        set latest -1e9
        set insertion 0.0
        foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            set inst [$block findInst [get_full_name [get_property $pin instance]]]
            if {[[$inst getMaster] isBlock]} {
                if {[[$inst getMaster] getName] ne $partition || ![dict exists $inside $name]} continue
                set registers [dict get $inside $name]
                incr count [dict get $registers registers]
                set earliest [expr {min($earliest, ($early + $late) / 2 + [dict get $registers earliest])}]
                set latest [expr {max($latest, ($early + $late) / 2 + [dict get $registers latest])}]
                set insertion [expr {max($insertion, $late + [dict get $registers insertion])}]
                continue
            }
            incr count
            set earliest [expr {min($earliest, ($early + $late) / 2)}]
            set latest [expr {max($latest, ($early + $late) / 2)}]
            set insertion [expr {max($insertion, $late)}]
        }
        puts $out [format "%s registers %d earliest %.3f latest %.3f insertion %.3f" $name $count $earliest $latest $insertion]
        puts [format "clock: %s registers %d skew %.3f insertion %.3f" $name $count [expr {$latest - $earliest}] $insertion]
    }
    close $out
}

proc read_file {name} {
    set channel [open $name]
    set text [read $channel]
    close $channel
    return $text
}

# The constraints that repair works to once the tree is built: port budgets against the tree, shift paths
# repaired for hold too (scan_en and scan_mode left free, while sign-off holds them in each mode), and the SRAMs'
# extra hold margin as a hold uncertainty on their clock pins, so that other paths are not padded for it. The top's
# inputs on clk_core are repaired for hold against the earlier budget that the flat checks give them.
proc read_built_constraints {} {
    global sdc srams hold_uncertainty sram_hold_margin level port_hold_margin
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    # Sign-off judges the slew of the nets behind the test inputs with no case analysis, so repair has to see
    # them too: held at 0, the inverted scan_mode net across the top's reset bypass muxes came to 0.89 ns against
    # the limit of 0.8.
    set test_inputs [get_ports {scan_en scan_mode}]
    unset_case_analysis $test_inputs
    # Left free, scan_en would be timed at the functional period or the crossing's bound, and setup repair chased
    # its paths across the die, which sign-off times only in the shift mode at 40 ns (six clocks). Its hold check
    # stays at zero. scan_mode, which sign-off holds constant in both modes, is given the same bound.
    set_multicycle_path -setup 6 -from $test_inputs
    set_multicycle_path -hold 5 -from $test_inputs
    set link [get_clocks -quiet clk_link]
    if {[llength $link]} {
        set_max_delay [expr {6 * [get_property [get_clocks clk_core] period]}] -ignore_clock_latency \
            -from $test_inputs -to $link
    }
    set sram_clocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $srams} { lappend sram_clocks [get_pins [string map {\\ ""} [$inst getName]]/A_CLK] }
    }
    if {[llength $sram_clocks]} { set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_margin}] $sram_clocks }
    if {$level eq "nsb_top"} {
        set core_inputs [get_ports {s_axis_*}]
        for {set chain 0} {$chain < 40} {incr chain} { lappend core_inputs [get_ports scan_in[$chain]] }
        set_input_delay {*}[at_mean_arrival clk_core] -min [expr {-$port_hold_margin}] -add_delay $core_inputs
    }
}

# worst and total negative hold slack at each corner, in ns
proc report_hold_slacks {file} {
    global corners
    set out [open $file w]
    foreach corner $corners {
        set worst 0.0
        set total 0.0
        foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
            set slack [get_property $end slack]
            set worst [expr {min($worst, $slack)}]
            set total [expr {$total + $slack}]
        }
        foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 1] {
            set worst [get_property $end slack]
        }
        puts $out [format "%s hold_wns %.3f hold_tns %.3f" $corner $worst $total]
        puts [format "hold: %s wns %.3f tns %.3f" $corner $worst $total]
    }
    close $out
}

# Delay cells that an earlier hold repair left on a path that now keeps more hold slack than the floor, at a
# point whose setup slack is under the limit, are taken out one at a time, each judged on the timing left by
# the ones before. On the layout of 3011bdd two such cells added 1.3 ns to the top's worst setup path, whose
# hold slack at the fast corner was 0.78 ns.
proc remove_surplus_delay_cells {hold_floor setup_limit} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_dlygate* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} { lappend names [$inst getName] }
    }
    set removed 0
    foreach name $names {
        set pin [get_pins $name/X]
        if {[get_property $pin slack_min] > $hold_floor && [get_property $pin slack_max] < $setup_limit} {
            remove_buffers [get_cells $name]
            incr removed
        }
    }
    puts "repair: $removed of [llength $names] delay cells taken out as surplus to hold"
    return $removed
}
