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

# each stage starts from the database of the one before
proc open_stage {previous} {
    global build sdc platform
    read_views
    read_db $build/$previous.odb
    read_sdc $sdc
    source $platform/setRC.tcl
}

proc save_stage {name} {
    global build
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
