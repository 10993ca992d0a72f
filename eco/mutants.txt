# mutants of CARRIER_FAULT, each of which some run of the patched testbench must fail unless it is listed as a survivor
# name | file | text | mutated text | survives: reason (survivors only), fields parted by a bar between spaces
set_without_hold | nsb_config.sv | !reinit_request && hold_shadow && carrier_differs; | !reinit_request && carrier_differs;
set_with_reinit | nsb_config.sv | commit_request && !reinit_request && hold_shadow | commit_request && hold_shadow
set_without_change | nsb_config.sv | hold_shadow && carrier_differs; | hold_shadow;
set_on_active_hold | nsb_config.sv | !reinit_request && hold_shadow && carrier_differs; | !reinit_request && hold && carrier_differs;
set_without_commit | nsb_config.sv | slot_start && commit_request && !reinit_request | slot_start && !reinit_request
set_any_clock | nsb_config.sv | assign carrier_fault_set = slot_start && commit_request | assign carrier_fault_set = commit_request
clear_ignored | nsb_config.sv | carrier_fault <= (carrier_fault && !(write_status && config_data[6])) || carrier_fault_set; | carrier_fault <= carrier_fault || carrier_fault_set;
clear_other_bit | nsb_config.sv | !(write_status && config_data[6]) | !(write_status && config_data[5])
clear_wins | nsb_config.sv | carrier_fault <= (carrier_fault && !(write_status && config_data[6])) || carrier_fault_set; | carrier_fault <= (carrier_fault || carrier_fault_set) && !(write_status && config_data[6]);
not_sticky | nsb_config.sv | carrier_fault <= (carrier_fault && !(write_status && config_data[6])) || carrier_fault_set; | carrier_fault <= carrier_fault_set;
read_zero | nsb_config.sv | align_fault, 1'b0, carrier_fault, sticky, solved}; | align_fault, 1'b0, 1'b0, sticky, solved};
read_bit_7 | nsb_config.sv | align_fault, 1'b0, carrier_fault, sticky, solved}; | align_fault, carrier_fault, 1'b0, sticky, solved};
reset_set | nsb_config.sv | carrier_fault <= 1'b0; | carrier_fault <= 1'b1;
