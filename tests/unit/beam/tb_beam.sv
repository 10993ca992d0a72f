module tb_beam;

  localparam int MAX_CYCLES = 16384;
  localparam int MAX_BEAMS = 8192;

  logic clk_core = 1'b0;
  logic rst_core_n;
  logic bin_valid;
  logic bin_sof;
  logic [159:0] bin_data;
  logic pilot_wr_valid;
  logic [8:0] pilot_wr_addr;
  logic [31:0] pilot_wr_data;
  logic pilot_done;
  logic [16:0] carrier_bin;
  logic beam_valid;
  logic beam_sof;
  logic [31:0] beam_data;
  logic [3:0] beam_status;
  logic [7:0] scan_out;

  always #5 clk_core = ~clk_core;

  nsb_beam dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .bin_valid      (bin_valid),
    .bin_sof        (bin_sof),
    .bin_pilot      (1'b0),
    .bin_data       (bin_data),
    .pilot_wr_valid (pilot_wr_valid),
    .pilot_wr_addr  (pilot_wr_addr),
    .pilot_wr_data  (pilot_wr_data),
    .pilot_done     (pilot_done),
    .carrier_bin    (carrier_bin),
    .beam_valid     (beam_valid),
    .beam_sof       (beam_sof),
    .beam_data      (beam_data),
    .beam_status    (beam_status),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  logic [223:0] stim [MAX_CYCLES];
  logic [63:0] expected [MAX_BEAMS];
  int cycles;
  int beams;
  int status;
  int cycle = 0;
  int index = 0;
  int passed = 0;
  int failed = 0;
  int fit_start = -1;
  int fit_clocks = 0;
  int fit_clocks_expected;
  int fits = 0;
  string folder;

  initial begin
    if (!$value$plusargs("folder=%s", folder)) begin
      folder = "tests/unit/beam";
    end
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("beams=%d", beams)
        || !$value$plusargs("status=%d", status) || !$value$plusargs("fit_clocks=%d", fit_clocks_expected)) begin
      $fatal(1, "cycles, beams, status and fit_clocks plusargs are required");
    end
    $readmemh({folder, "/stim.hex"}, stim, 0, cycles - 1);
    $readmemh({folder, "/expected.hex"}, expected, 0, beams - 1);
    for (cycle = 0; cycle < cycles; cycle++) begin
      {rst_core_n, bin_valid, bin_sof, pilot_wr_valid, pilot_wr_addr, pilot_wr_data, pilot_done,
       carrier_bin, bin_data} = stim[cycle][222:0];
      @(posedge clk_core);
      #1;
    end
    if (index != beams) begin
      $display("FAIL: %0d of %0d beam outputs seen", index, beams);
      failed++;
    end
    if (beam_status != 4'(status)) begin
      $display("FAIL: beam_status %b, expected %b", beam_status, 4'(status));
      failed++;
    end else begin
      passed++;
    end
    if (scan_out != 8'd0) begin
      failed++;
    end
    if (fits == 0) begin
      $display("FAIL: no fit ended");
      failed++;
    end
    $display("FIGURE fit_clocks %0d", fit_clocks);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BEAM UNIT PASS");
    end else begin
      $display("BEAM UNIT FAIL");
    end
    $finish;
  end

  // every output against the next expected one, with its latency of exactly 8 clocks
  always @(posedge clk_core) begin
    if (rst_core_n === 1'b1 && beam_valid !== 1'b0) begin
      if (index >= beams) begin
        $display("FAIL cycle %0d: unexpected output %h", cycle, beam_data);
        failed++;
      end else if (beam_valid !== 1'b1 || beam_data !== expected[index][31:0] || beam_sof !== expected[index][32]
                   || cycle != int'(expected[index][63:33]) + 8) begin
        $display("FAIL cycle %0d: output %0d data %h sof %b, expected %h sof %b from input cycle %0d", cycle, index,
                 beam_data, beam_sof, expected[index][31:0], expected[index][32], expected[index][63:33]);
        failed++;
        index++;
      end else begin
        passed++;
        index++;
      end
    end
  end

  // fit length, from the clock that takes pilot_done to the fall of busy, as the model's FIT_CLOCKS
  always @(posedge clk_core) begin
    if (pilot_done === 1'b1) begin
      fit_start = cycle;
    end else if (fit_start >= 0 && dut.fit_busy === 1'b0) begin
      fit_clocks = cycle - fit_start;
      fits++;
      if (fit_clocks > 512 || fit_clocks != fit_clocks_expected) begin
        $display("FAIL: fit took %0d clocks, expected %0d", fit_clocks, fit_clocks_expected);
        failed++;
      end else begin
        passed++;
      end
      fit_start = -1;
    end
  end

  // wraps of the weight generator, for the timing figures of the expected outputs
  always @(posedge clk_core) begin
    if (dut.wrap === 1'b1 && $test$plusargs("wraps")) begin
      $display("wrap at cycle %0d, bank ready %b", cycle, dut.bank_ready);
    end
  end

endmodule
