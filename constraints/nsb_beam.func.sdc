# clock
create_clock -name clk_core -period 6.666 [get_ports clk_core]
set core_period [get_property [get_clocks clk_core] period]

set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# test mode
# Functional operation requires scan_en and scan_mode low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# hub and solver interface
# Every port is registered on both sides. The top's hub register sits beside the partition pins, so each
# boundary path gives 60% of the period to the top and the rest to the partition's own register.
set hub_inputs [get_ports {rst_core_n bin_* pilot_* carrier_bin[*]}]
set hub_outputs [get_ports {beam_*}]
set_input_delay {*}$core_outside -max [expr {0.6 * $core_period}] $hub_inputs
set_input_delay {*}$core_outside -min 0.0 $hub_inputs
set_output_delay {*}$core_outside -max [expr {0.6 * $core_period}] $hub_outputs
set_output_delay {*}$core_outside -min 0.0 $hub_outputs

# scan ports
# The top gives its own scan ports 40% of the period and needs about 1.8 ns to cross the die between them and
# the partitions' pins, so a partition keeps only 30% for the path inside it.
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core_outside -max [expr {0.7 * $core_period}] $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
set_output_delay {*}$core_outside -max [expr {0.7 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]
