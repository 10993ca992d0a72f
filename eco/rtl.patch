diff --git a/rtl/nsb_config.sv b/rtl/nsb_config.sv
index bc98eee..7270489 100644
--- a/rtl/nsb_config.sv
+++ b/rtl/nsb_config.sv
@@ -28,6 +28,7 @@ module nsb_config #(
   output logic [15:0] load_init,
   output logic [15:0] load_step,
   output logic [16:0] carrier_bin,
+  output logic        hold,
   input  logic [4:0]  look_index,
   output logic [31:0] look_delay,
 
@@ -45,12 +46,14 @@ module nsb_config #(
   localparam logic [15:0] ADDRESS_CARRIER_BIN = 16'h0005;
   localparam logic [15:0] ADDRESS_SOLVE_COUNT = 16'h0006;
   localparam logic [15:0] ADDRESS_SOLVE_CLOCKS = 16'h0007;
+  localparam logic [15:0] ADDRESS_HOLD = 16'h0008;
   localparam logic [10:0] PAGE_LOOK_DELAY = 11'h008;
 
   logic        write_forget;
   logic        write_load_init;
   logic        write_load_step;
   logic        write_carrier_bin;
+  logic        write_hold;
   logic        write_control;
   logic        write_status;
   logic        write_look_page;
@@ -59,11 +62,13 @@ module nsb_config #(
   logic        clk_load_init;
   logic        clk_load_step;
   logic        clk_carrier_bin;
+  logic        clk_hold;
   logic        clk_active;
   logic [15:0] forget_shadow;
   logic [15:0] load_init_shadow;
   logic [15:0] load_step_shadow;
   logic [16:0] carrier_bin_shadow;
+  logic        hold_shadow;
   logic [31:0] look_delay_shadow [32];
   logic        look_written;
   logic        commit_request;
@@ -82,6 +87,7 @@ module nsb_config #(
   assign write_load_init = config_write && (config_address == ADDRESS_LOAD_INIT);
   assign write_load_step = config_write && (config_address == ADDRESS_LOAD_STEP);
   assign write_carrier_bin = config_write && (config_address == ADDRESS_CARRIER_BIN);
+  assign write_hold = config_write && (config_address == ADDRESS_HOLD);
   assign write_look_page = config_write && (config_address[15:5] == PAGE_LOOK_DELAY);
   assign commit = slot_start && (commit_request || reinit_request);
 
@@ -91,6 +97,7 @@ module nsb_config #(
   nsb_clock_gate u_gate_load_init (.clk(clk_core), .enable(write_load_init || !rst_n), .scan_en(scan_en), .gclk(clk_load_init));
   nsb_clock_gate u_gate_load_step (.clk(clk_core), .enable(write_load_step || !rst_n), .scan_en(scan_en), .gclk(clk_load_step));
   nsb_clock_gate u_gate_carrier_bin (.clk(clk_core), .enable(write_carrier_bin || !rst_n), .scan_en(scan_en), .gclk(clk_carrier_bin));
+  nsb_clock_gate u_gate_hold (.clk(clk_core), .enable(write_hold || !rst_n), .scan_en(scan_en), .gclk(clk_hold));
 
   always_ff @(posedge clk_forget or negedge rst_n) begin
     if (!rst_n) begin
@@ -124,6 +131,14 @@ module nsb_config #(
     end
   end
 
+  always_ff @(posedge clk_hold or negedge rst_n) begin
+    if (!rst_n) begin
+      hold_shadow <= 1'b0;
+    end else begin
+      hold_shadow <= config_data[0];
+    end
+  end
+
   for (genvar i = 0; i < 32; i++) begin : g_look_delay
     logic        write_look;
     logic        clk_look;
@@ -153,11 +168,13 @@ module nsb_config #(
       load_init <= LOAD_INIT_RESET;
       load_step <= LOAD_STEP_RESET;
       carrier_bin <= 17'd68000;
+      hold <= 1'b0;
     end else begin
       forget <= forget_shadow;
       load_init <= load_init_shadow;
       load_step <= load_step_shadow;
       carrier_bin <= carrier_bin_shadow;
+      hold <= hold_shadow;
     end
   end
 
@@ -235,6 +252,7 @@ module nsb_config #(
         ADDRESS_CARRIER_BIN: read_value = {15'd0, carrier_bin_shadow};
         ADDRESS_SOLVE_COUNT: read_value = {16'd0, solve_count};
         ADDRESS_SOLVE_CLOCKS: read_value = {21'd0, solve_clocks};
+        ADDRESS_HOLD: read_value = {31'd0, hold_shadow};
         default: read_value = 32'd0;
       endcase
     end
diff --git a/rtl/nsb_solver.sv b/rtl/nsb_solver.sv
index ab05eb0..bb4be78 100644
--- a/rtl/nsb_solver.sv
+++ b/rtl/nsb_solver.sv
@@ -18,6 +18,7 @@ module nsb_solver (
   output logic         slot_start,
   input  logic         carrier_changed,
   input  logic         look_changed,
+  input  logic         hold,
 
   output logic         snap_rd_req,
   output logic         snap_rd_slot,
@@ -975,7 +976,7 @@ module nsb_solver (
   end
 
   always_comb begin
-    write_request = pack_valid;
+    write_request = pack_valid && !hold;
     write_memory = row_memory(pack_k);
     write_offset = row_base(pack_k) + 4'(pack_j - pack_k);
     write_word = pack_word;
@@ -1761,10 +1762,10 @@ module nsb_solver (
       if (solving && divide_done && divide_use == DIVIDE_PERIOD && write_periods) begin
         pilot_wr_valid <= 1'b1;
       end
-      if (convert_active && convert_time >= 7'd23 && convert_time[2:0] == 3'd7) begin
+      if (convert_active && !hold && convert_time >= 7'd23 && convert_time[2:0] == 3'd7) begin
         pilot_wr_valid <= 1'b1;
       end
-      if (convert_active && convert_time >= 7'd24 && convert_time[2:0] == 3'd0) begin
+      if (convert_active && !hold && convert_time >= 7'd24 && convert_time[2:0] == 3'd0) begin
         pilot_wr_valid <= 1'b1;
       end
       if (solve_end) begin
diff --git a/rtl/nsb_top.sv b/rtl/nsb_top.sv
index 7da0bca..fc375de 100644
--- a/rtl/nsb_top.sv
+++ b/rtl/nsb_top.sv
@@ -53,6 +53,7 @@ module nsb_top (
   logic         reinit_pending;
   logic         carrier_changed;
   logic         look_changed;
+  logic         hold;
   logic [15:0]  forget;
   logic [15:0]  load_init;
   logic [15:0]  load_step;
@@ -147,6 +148,7 @@ module nsb_top (
     .load_init        (load_init),
     .load_step        (load_step),
     .carrier_bin      (carrier_bin),
+    .hold             (hold),
     .look_index       (look_index),
     .look_delay       (look_delay),
     .response_busy    (response_busy),
@@ -189,6 +191,7 @@ module nsb_top (
     .slot_start      (slot_start),
     .carrier_changed (carrier_changed),
     .look_changed    (look_changed),
+    .hold            (hold),
     .snap_rd_req     (snap_rd_req),
     .snap_rd_slot    (snap_rd_slot),
     .snap_rd_pilot   (snap_rd_pilot),
