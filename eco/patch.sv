// CARRIER_FAULT as the metal-only fix builds it on release 1.3's routed top. Every input is a net that the
// routed netlist has (eco/taps.txt says how each is found), so that synthesis with the spare cells' types
// gives the few gates that the fix takes from the spare groups.
module nsb_carrier_fault_patch (
  input  logic slot_start,
  input  logic commit_request,
  input  logic reinit_request,
  input  logic hold_shadow,
  input  logic carrier_changed_next,
  input  logic status_write,
  input  logic clear_data,
  input  logic read_enable,
  input  logic status_address,
  input  logic response_next,
  input  logic carrier_fault,
  output logic carrier_fault_next,
  output logic response_fault_next
);

  logic fault_set;

  // at a slot start with COMMIT pending, carrier_changed_next is the carrier comparison itself
  assign fault_set = slot_start && commit_request && !reinit_request && hold_shadow && carrier_changed_next;
  assign carrier_fault_next = (carrier_fault && !(status_write && clear_data)) || fault_set;

  // bit 6 of STATUS read 0 before, so the flag is added to the response register's next value
  assign response_fault_next = response_next || (read_enable && status_address && carrier_fault);

endmodule
