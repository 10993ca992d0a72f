module nsb_ingress (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         s_axis_tvalid,
  input  logic [159:0] s_axis_tdata,
  input  logic [2:0]   s_axis_tuser,

  output logic         bin_taken,
  output logic         bin_valid,
  output logic         bin_sof,
  output logic         bin_pilot,
  output logic [159:0] bin_data,
  output logic         bin_ready,

  output logic         sof_pulse,
  output logic         frame_parity,
  output logic         frame_ready,

  output logic         capture_valid,
  output logic [3:0]   capture_pilot,
  output logic         capture_slot,

  output logic         config_write,
  output logic         config_read,
  output logic [15:0]  config_address,
  output logic [31:0]  config_data,

  output logic         frame_fault,
  output logic         pilot_fault,
  output logic         spacing_fault
);

  localparam logic [1:0] TYPE_WRITE = 2'd2;
  localparam logic [1:0] TYPE_READ = 2'd3;

  logic         in_valid;
  logic [2:0]   in_user;
  logic [159:0] in_data;
  logic         started;
  logic [8:0]   bin_count;
  logic [1:0]   frame_index;
  logic         in_bin;
  logic         in_sof;
  logic         accept;
  logic         early_sof;
  logic         late_bin;
  logic [8:0]   position;
  logic         pilot_position;
  logic         checked;
  logic         next_parity;
  logic [1:0]   next_index;
  logic         bin_gate_enable;
  logic         clk_bin;

  // input register at the west end
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= s_axis_tvalid;
    end
  end

  always_ff @(posedge clk_core) begin
    in_user <= s_axis_tuser;
    in_data <= s_axis_tdata;
  end

  // configuration beats go straight to the register file
  assign config_write = in_valid && (in_user[2:1] == TYPE_WRITE);
  assign config_read = in_valid && (in_user[2:1] == TYPE_READ);
  assign config_address = in_data[15:0];
  assign config_data = in_data[47:16];

  // bin position and frame checks
  assign in_bin = in_valid && !in_user[2];
  assign in_sof = in_user[0];
  assign accept = in_bin && !bin_valid;
  assign bin_taken = accept;
  assign position = in_sof ? 9'd0 : bin_count;
  assign pilot_position = !position[8] && (position[3:0] == 4'd0);
  assign checked = started || in_sof;
  assign early_sof = started && in_sof && !bin_count[8];
  assign late_bin = started && !in_sof && bin_count[8];

  // frame numbering from the first start of frame after reset
  always_comb begin
    next_parity = frame_parity;
    next_index = frame_index;
    if (in_sof) begin
      if (!started) begin
        next_parity = 1'b0;
        next_index = 2'd0;
      end else begin
        next_parity = !frame_parity;
        if (frame_index != 2'd2) begin
          next_index = frame_index + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      bin_count <= 9'd0;
      frame_parity <= 1'b0;
      frame_index <= 2'd0;
    end else if (accept) begin
      started <= started || in_sof;
      frame_parity <= next_parity;
      frame_index <= next_index;
      if (!position[8]) begin
        bin_count <= position + 9'd1;
      end
    end
  end

  // hub register at the die centre
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
      bin_sof <= 1'b0;
      bin_pilot <= 1'b0;
      bin_ready <= 1'b0;
      sof_pulse <= 1'b0;
      frame_ready <= 1'b0;
      capture_valid <= 1'b0;
      capture_pilot <= 4'd0;
      capture_slot <= 1'b0;
      frame_fault <= 1'b0;
      pilot_fault <= 1'b0;
      spacing_fault <= 1'b0;
    end else begin
      bin_valid <= accept;
      sof_pulse <= accept && in_sof;
      capture_valid <= accept && checked && pilot_position;
      frame_fault <= accept && (early_sof || late_bin);
      pilot_fault <= accept && checked && (in_user[1] != pilot_position);
      spacing_fault <= in_bin && bin_valid;
      if (accept) begin
        bin_sof <= in_sof;
        bin_pilot <= checked && pilot_position;
        bin_ready <= checked && (next_index == 2'd2);
        frame_ready <= next_index == 2'd2;
        capture_pilot <= position[7:4];
        capture_slot <= next_parity;
      end
    end
  end

  // the partitions take bin_data in the clock after bin_valid, so the gate opens with accept itself
  assign bin_gate_enable = accept;

  nsb_clock_gate u_gate_bin (.clk(clk_core), .enable(bin_gate_enable), .scan_en(scan_en), .gclk(clk_bin));

  gate_open_bin : assert property (@(posedge clk_core) disable iff (!rst_n) accept |-> bin_gate_enable);

  always_ff @(posedge clk_bin) begin
    if (accept) begin
      bin_data <= in_data;
    end
  end

endmodule
