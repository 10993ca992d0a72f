module nsb_capture (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         capture_valid,
  input  logic [3:0]   capture_pilot,
  input  logic         capture_slot,
  input  logic [159:0] bin_data,

  input  logic         snap_rd_req,
  input  logic         snap_rd_slot,
  input  logic [3:0]   snap_rd_pilot,
  input  logic [2:0]   snap_rd_word,
  output logic         snap_rd_grant,
  output logic         snap_rd_valid,
  output logic [31:0]  snap_rd_data
);

  logic [159:0] held_bin;
  logic [3:0]   held_pilot;
  logic         held_slot;
  logic         writing;
  logic [2:0]   write_word;
  logic         clearing;
  logic [7:0]   clear_address;
  logic [31:0]  captured;
  logic         clear_step;
  logic [2:0]   grant_delay;
  logic         sram_cs;
  logic         sram_we;
  logic [7:0]   sram_address;
  logic [31:0]  sram_wdata;
  logic         held_gate_enable;
  logic         clk_held;

  // pilot bin held for its five word writes
  assign held_gate_enable = capture_valid;

  nsb_clock_gate u_gate_held (.clk(clk_core), .enable(held_gate_enable), .scan_en(scan_en), .gclk(clk_held));

  gate_open_held : assert property (@(posedge clk_core) disable iff (!rst_n) capture_valid |-> held_gate_enable);

  always_ff @(posedge clk_held) begin
    if (capture_valid) begin
      held_bin <= bin_data;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      held_pilot <= 4'd0;
      held_slot <= 1'b0;
      writing <= 1'b0;
      write_word <= 3'd0;
    end else if (capture_valid) begin
      held_pilot <= capture_pilot;
      held_slot <= capture_slot;
      writing <= 1'b1;
      write_word <= 3'd0;
    end else if (writing) begin
      writing <= write_word != 3'd4;
      write_word <= write_word + 3'd1;
    end
  end

  // clear after reset, skipping any pilot slot captured since then
  assign clear_step = clearing && !writing && !snap_rd_req;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= 8'd0;
      captured <= 32'd0;
    end else begin
      if (clear_step) begin
        clear_address <= clear_address + 8'd1;
        clearing <= clear_address != 8'hFF;
      end
      if (capture_valid) begin
        captured[{capture_slot, capture_pilot}] <= 1'b1;
      end
    end
  end

  // word 5 to 7 read as zero, so that no index runs past the bin
  logic [255:0] held_words;
  assign held_words = {96'd0, held_bin};

  // port arbitration: capture, then the solver, then the clear
  assign snap_rd_grant = snap_rd_req && !writing;

  always_ff @(posedge clk_core) begin
    sram_cs <= writing || snap_rd_req || (clear_step && !captured[clear_address[7:3]]);
    sram_we <= !snap_rd_grant;
    if (writing) begin
      sram_address <= {held_slot, held_pilot, write_word};
      sram_wdata <= held_words[32*write_word+:32];
    end else if (snap_rd_req) begin
      sram_address <= {snap_rd_slot, snap_rd_pilot, snap_rd_word};
    end else begin
      sram_address <= clear_address;
      sram_wdata <= 32'd0;
    end
  end

  nsb_sram_256x32 u_snap (
    .clk   (clk_core),
    .cs    (sram_cs),
    .we    (sram_we),
    .addr  (sram_address),
    .wdata (sram_wdata),
    .rdata (snap_rd_data)
  );

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      grant_delay <= 3'd0;
    end else begin
      grant_delay <= {grant_delay[1:0], snap_rd_grant};
    end
  end

  assign snap_rd_valid = grant_delay[2];

endmodule
