# mutants of the weight hold in the patched RTL, each of which some testbench run must fail
# name | file | text | mutated text, parted by a bar between spaces
active_stuck_low | nsb_config.sv | hold <= hold_shadow; | hold <= 1'b0;
active_stuck_high | nsb_config.sv | hold <= hold_shadow; | hold <= 1'b1;
active_reset_high | nsb_config.sv | hold <= 1'b0; | hold <= 1'b1;
shadow_reset_high | nsb_config.sv | hold_shadow <= 1'b0; | hold_shadow <= 1'b1;
read_active_copy | nsb_config.sv | read_value = {31'd0, hold_shadow}; | read_value = {31'd0, hold};
read_zero | nsb_config.sv | read_value = {31'd0, hold_shadow}; | read_value = 32'd0;
factor_written_back | nsb_solver.sv | write_request = pack_valid && !hold; | write_request = pack_valid;
delay_written | nsb_solver.sv | convert_active && !hold && convert_time >= 7'd23 | convert_active && convert_time >= 7'd23
gain_written | nsb_solver.sv | convert_active && !hold && convert_time >= 7'd24 | convert_active && convert_time >= 7'd24
periods_held | nsb_solver.sv | divide_use == DIVIDE_PERIOD && write_periods) begin | divide_use == DIVIDE_PERIOD && write_periods && !hold) begin
init_periods_held | nsb_solver.sv | if (init_writing && ((init_time >= 6'd6 && init_time <= 6'd38) || init_time == 6'd40)) begin | if (init_writing && ((init_time >= 6'd6 && init_time <= 6'd38 && !(hold && init_time == 6'd22)) || (init_time == 6'd40 && !hold))) begin
