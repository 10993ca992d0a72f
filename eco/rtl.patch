--- a/rtl/nsb_config.sv
+++ b/rtl/nsb_config.sv
@@ -75,6 +75,9 @@
   logic        reinit_request;
   logic [5:1]  sticky;
   logic [5:1]  sticky_set;
+  logic        carrier_differs;
+  logic        carrier_fault;
+  logic        carrier_fault_set;
   logic [3:0]  align_fault;
   logic [3:0]  fit_overrun;
   logic [31:0] status_value;
@@ -178,11 +181,14 @@
     end
   end
 
+  // the comparison that starts the period rewrite, which CARRIER_FAULT shares
+  assign carrier_differs = carrier_bin_shadow != carrier_bin;
+
   always_ff @(posedge clk_core or negedge rst_n) begin
     if (!rst_n) begin
       carrier_changed <= 1'b0;
     end else if (slot_start) begin
-      carrier_changed <= commit && (carrier_bin_shadow != carrier_bin);
+      carrier_changed <= commit && carrier_differs;
     end
   end
 
@@ -235,7 +241,20 @@
     end
   end
 
-  assign status_value = {16'd0, fit_overrun, align_fault, 2'd0, sticky, solved};
+  // CARRIER_FAULT (release 1.4): a slot that takes a COMMIT with no REINIT pending, a new CARRIER_BIN and the
+  // HOLD shadow at 1 rewrites the pilot periods under the hold, which leaves the beams unspecified until a REINIT.
+  // Written for a metal-only fix: every term is a register or a net that release 1.3's netlist already has.
+  assign carrier_fault_set = slot_start && commit_request && !reinit_request && hold_shadow && carrier_differs;
+
+  always_ff @(posedge clk_core or negedge rst_n) begin
+    if (!rst_n) begin
+      carrier_fault <= 1'b0;
+    end else begin
+      carrier_fault <= (carrier_fault && !(write_status && config_data[6])) || carrier_fault_set;
+    end
+  end
+
+  assign status_value = {16'd0, fit_overrun, align_fault, 1'b0, carrier_fault, sticky, solved};
 
   // read mux
   always_comb begin
