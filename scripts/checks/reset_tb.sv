`timescale 1ns / 1ps

module reset_tb;

  localparam realtime CORE_PERIOD = 6.666;
  localparam realtime LINK_PERIOD = 10.0;
  localparam realtime LINK_PHASE = 2.417;
  localparam realtime RELEASE = 101.0;
  localparam int KNOWN_AFTER = 1;
  localparam int INIT_CLOCKS = 1200;
  localparam int FRAMES = 3;
  localparam int FRAME_CLOCKS = 512;
  localparam int TAIL_CLOCKS = 300;
  localparam int LINES = 1 << 14;

  logic clk_core = 1'b0;
  logic clk_link = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_link_n = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic [159:0] s_axis_tdata = '0;
  logic [2:0] s_axis_tuser = '0;
  logic m_axis_tvalid;
  logic [127:0] m_axis_tdata;
  logic [1:0] m_axis_tuser;
  logic m_axis_tlast;

  nsb_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_link      (clk_link),
    .rst_link_n    (rst_link_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // every partition's own outputs, checked from its ports
  // The bind's parameters are read in the partition's scope, so they repeat KNOWN_AFTER and the clocks to the last frame.
  bind nsb_beam reset_partition_check #(.START(1), .LAST(1200 + 3 * 512)) partition_check (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .beam_valid  (beam_valid),
    .beam_sof    (beam_sof),
    .beam_status (beam_status)
  );

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #(LINK_PHASE);
    forever #(LINK_PERIOD / 2.0) clk_link = ~clk_link;
  end

  logic [167:0] stim [LINES];
  string stimulus = "tests/cases/workload/stim.hex";
  int first = -1;
  int core_clocks = 0;
  int link_clocks = 0;
  int checked = 0;
  int unknown = 0;
  int beats = 0;
  bit done = 1'b0;

  always @(posedge clk_core)
    if (rst_core_n)
      core_clocks++;

  always @(posedge clk_link)
    if (rst_link_n)
      link_clocks++;

  // control outputs at the falling link edge, as a receiver samples them
  always @(negedge clk_link)
    if (rst_link_n && link_clocks >= KNOWN_AFTER && !done) begin
      checked++;
      if (m_axis_tvalid === 1'b1)
        beats++;
      if ($isunknown({m_axis_tvalid, m_axis_tuser, m_axis_tlast})) begin
        unknown++;
        if (unknown <= 10)
          $error("link clock %0d after release: tvalid %b tuser %b tlast %b", link_clocks, m_axis_tvalid, m_axis_tuser, m_axis_tlast);
      end
    end

  initial begin
    void'($value$plusargs("stimulus=%s", stimulus));
    for (int i = 0; i < LINES; i++)
      stim[i] = 'x;
    $readmemh(stimulus, stim);
    for (int i = 0; i < LINES && first < 0; i++)
      if (stim[i][164] === 1'b1 && stim[i][163] === 1'b1 && stim[i][160] === 1'b1 && stim[i][162] === 1'b0)
        first = i;
    if (first < 0 || $isunknown(stim[first + FRAMES * FRAME_CLOCKS - 1])) begin
      $error("no %0d frames from a start of frame in %s", FRAMES, stimulus);
      $finish;
    end

    // both resets together, the input idle
    #(RELEASE);
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    $display("[%0t] resets released, stimulus from line %0d of %s", $realtime, first, stimulus);

    wait (core_clocks == INIT_CLOCKS);
    for (int c = 0; c < FRAMES * FRAME_CLOCKS; c++) begin
      #1.0;
      s_axis_tvalid = stim[first + c][163];
      s_axis_tuser = stim[first + c][162:160];
      s_axis_tdata = stim[first + c][159:0];
      @(posedge clk_core);
    end
    #1.0;
    s_axis_tvalid = 1'b0;
    repeat (TAIL_CLOCKS) @(posedge clk_core);
    done = 1'b1;

    $display("%0d link clocks checked from link clock %0d after release, %0d with an unknown control output, %0d with tvalid high",
             checked, KNOWN_AFTER, unknown, beats);
    if (unknown > 0 || checked == 0)
      $display("RESET-X FAIL");
    else
      $display("RESET-X PASS");
    $finish;
  end

endmodule
