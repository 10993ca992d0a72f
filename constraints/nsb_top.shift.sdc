# clocks
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_link -period 40.0 [get_ports clk_link]
set core_period [get_property [get_clocks clk_core] period]
set link_period [get_property [get_clocks clk_link] period]

set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks clk_link]
set_clock_uncertainty -hold 0.05 [all_clocks]

# output fifo crossing
# The clocks stay asynchronous in test, and chains never mix them. Bound the functional crossing as in func mode.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_link]
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_core]
# Hold has no meaning between asynchronous clocks, so it is left to the synchronizers.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]

# test mode
# Shift holds scan_en and scan_mode high, so every flop takes its scan input and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
# The resets are held inactive while the chains shift, so no reset path is exercised in this mode. Their paths
# are timed in func, where they are free.
set_case_analysis 1 [get_ports {rst_core_n rst_link_n}]

# grade
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.134
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_max_transition 0.8 [current_design]
set_max_transition -clock_path 0.4 [all_clocks]
set_max_fanout 8 [current_design]

# port electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set link_outside [at_mean_arrival clk_link]

# core inputs and outputs
set core_inputs [get_ports {s_axis_* rst_core_n scan_en scan_mode}]
set core_outputs {}
for {set chain 0} {$chain < 40} {incr chain} {
    lappend core_inputs [get_ports scan_in[$chain]]
    lappend core_outputs [get_ports scan_out[$chain]]
}
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# link inputs and outputs
set link_inputs [get_ports {m_axis_tready rst_link_n scan_in[40]}]
set link_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast scan_out[40]}]
set_input_delay {*}$link_outside -max [expr {0.4 * $link_period}] $link_inputs
set_input_delay {*}$link_outside -min 0.0 $link_inputs
set_output_delay {*}$link_outside -max [expr {0.4 * $link_period}] $link_outputs
set_output_delay {*}$link_outside -min 0.0 $link_outputs
