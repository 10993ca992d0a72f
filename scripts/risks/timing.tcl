source flow/settings.tcl
set output $::env(RISKS)
file mkdir $output
set corner slow_1p08V_125C
set beams {u_beam0 u_beam1 u_beam2 u_beam3}
set slew_limit 0.8
set aging_late 1.134
set ocv_late 1.05

# both levels flattened under the top, at the slow corner
read_lef $tech_lef
read_lef $cell_lef
foreach sram $srams { read_lef $kit/sg13g2_sram/lef/$sram.lef }
define_corners $corner
read_liberty -corner $corner build/grade/$corner/sg13g2_stdcell.lib
foreach sram $srams { read_liberty -corner $corner build/grade/$corner/$sram.lib }
read_verilog build/$partition/final.v
read_verilog build/nsb_top/final.v
link_design -hier nsb_top
read_spef -corner $corner build/nsb_top/final.$corner.spef
foreach beam $beams { read_spef -corner $corner -path $beam build/$partition/final.$corner.spef }
set ::clock_tree_built 1
read_sdc constraints/nsb_top.func.sdc
set_propagated_clock [all_clocks]

set failures 0
set figures [open $output/timing.txt w]
set report $output/timing.paths.txt
report_parasitic_annotation > $report
proc figure {name args} {
    puts $::figures "$name [join $args]"
    puts "timing: $name [join $args]"
}

proc registers {pattern} {
    set found [get_cells -quiet $pattern]
    if {[llength $found] == 0} { error "no register matches $pattern" }
    return $found
}

proc data_pins {cells} { get_pins -of_objects $cells -filter "direction == input" }

# worst slack of a group of paths, with the largest transition along it
proc worst_path {args} {
    set worst {}
    foreach path [find_timing_paths -path_delay max -corner $::corner {*}$args -group_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    return $worst
}

proc worst {name from to} {
    set path [worst_path {*}$from {*}$to]
    if {$path eq ""} { error "no path for $name" }
    set slew 0.0
    set slew_pin ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set pin_slew [get_property $pin slew_max]
        if {$pin_slew > $slew} {
            set slew $pin_slew
            set slew_pin [get_full_name $pin]
        }
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_property $path endpoint]
    report_checks -path_delay max -corner $::corner {*}$from {*}$to -group_path_count 1 -fields {slew cap fanout} \
        -digits 3 >> $::report
    if {[get_property $path slack] < 0 || $slew > $::slew_limit} { incr ::failures }
    figure $name slack_ns [format %.3f [get_property $path slack]] max_slew_ns [format %.3f $slew] \
        from $start to [get_full_name $end] slew_at $slew_pin
    list [get_property $path slack] $end
}

# input stream to the lanes, one register stage at a time
set input_registers [registers u_ingress.in_data*]
set hub_registers [registers u_ingress.bin_data*]
set partition_inputs [registers u_beam*/input_data*]
set lane_registers [registers u_beam*/g_lane*.u_lane.out_*]
set stages [list \
    port_to_input [list -from [get_ports s_axis_tdata*]] [list -to [data_pins $input_registers]] \
    input_to_hub [list -from $input_registers] [list -to [data_pins $hub_registers]] \
    hub_to_partition [list -from $hub_registers] [list -to [data_pins $partition_inputs]] \
    partition_to_lane [list -from $partition_inputs] [list -to [data_pins $lane_registers]]]
set bus_worst inf
foreach {name from to} $stages {
    set bus_worst [expr {min($bus_worst, [lindex [worst $name $from $to] 0])}]
}
figure bus_worst_slack_ns [format %.3f $bus_worst]

# lanes and adder tree under aging
# The late cell derate holds 5% of variation times 8% of aging. Timing again with the variation alone gives
# the share of the period that aging takes on the same path.
set combine_registers [registers u_beam*/u_combine.sum_*]
set groups [list lane [data_pins $lane_registers] adder_tree [data_pins $combine_registers]]
set aged {}
foreach {name ends} $groups {
    lassign [worst $name {} [list -to $ends]] slack end
    dict set aged $name [list $slack $end]
}

# transitions over every lane and adder path, the worst of each endpoint
set largest 0.0
set largest_pin ""
set counted 0
foreach ends [list [data_pins $lane_registers] [data_pins $combine_registers]] {
    foreach path [find_timing_paths -path_delay max -corner $corner -to $ends -group_path_count 100000 -endpoint_path_count 1] {
        incr counted
        foreach point [get_property $path points] {
            # a point at a clock source has no pin
            if {[catch {get_property $point pin} pin]} continue
            set pin_slew [get_property $pin slew_max]
            if {$pin_slew > $largest} {
                set largest $pin_slew
                set largest_pin [get_full_name $pin]
            }
        }
    }
}
if {$largest > $slew_limit} { incr failures }
figure lane_and_adder_slew_ns [format %.3f $largest] limit_ns $slew_limit paths $counted at $largest_pin

set_timing_derate -late -cell_delay $ocv_late
set period [get_property [get_clocks clk_core] period]
foreach name {lane adder_tree} {
    lassign [dict get $aged $name] slack end
    set path [worst_path -to $end]
    set without [get_property $path slack]
    set share [expr {$without - $slack}]
    figure ${name}_aging slack_with_ns [format %.3f $slack] slack_without_ns [format %.3f $without] \
        aging_ns [format %.3f $share] period_pct [format %.1f [expr {100 * $share / $period}]]
}
close $figures
puts "timing: $failures over their limits"
if {$failures} { exit 1 }
