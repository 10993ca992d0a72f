module tb_egress;

  timeunit 1ns;
  timeprecision 10ps;

  logic         clk_core = 1'b0;
  logic         clk_link = 1'b0;
  logic         core_rst_n;
  logic         core_write_enable;
  logic         rst_link_n;
  logic         bin_ready;
  logic         beam_valid;
  logic         beam_sof;
  logic [127:0] beam_data;
  logic         response_valid;
  logic [15:0]  response_address;
  logic [31:0]  response_value;
  logic         response_busy;
  logic         beam_write;
  logic         output_overflow;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [1:0]   m_axis_tuser;
  logic         m_axis_tlast;

  logic [130:0] expected [$];
  logic [130:0] held;
  logic         was_stalled;
  int           errors = 0;
  int           received = 0;
  int           overflows = 0;
  int           responses = 0;
  logic         check_resume = 1'b0;
  logic         link_in_reset = 1'b0;

  always #3.333 clk_core = ~clk_core;
  always #5 clk_link = ~clk_link;

  nsb_egress dut (
    .clk_core, .core_rst_n, .core_write_enable, .clk_link, .rst_link_n, .scan_en(1'b0), .scan_mode(1'b0),
    .bin_ready, .beam_valid, .beam_sof, .beam_data,
    .response_valid, .response_address, .response_value, .response_busy,
    .beam_write, .output_overflow,
    .m_axis_tvalid, .m_axis_tready, .m_axis_tdata, .m_axis_tuser, .m_axis_tlast
  );

  // words as written, from the write side's own strobes
  always @(posedge clk_core) begin
    if (dut.fifo_write && dut.write_open) begin
      expected.push_back(dut.write_word);
    end
    if (output_overflow) begin
      overflows++;
    end
  end

  // link side: order, content and the hold rule
  always @(posedge clk_link) begin
    if (rst_link_n && was_stalled && (!m_axis_tvalid || {m_axis_tlast, m_axis_tuser, m_axis_tdata} != held)) begin
      $error("output changed before its handshake");
      errors++;
    end
    if (m_axis_tvalid && m_axis_tready) begin
      received++;
      if (m_axis_tuser[1]) begin
        responses++;
      end
      if (check_resume && !m_axis_tuser[1]) begin
        if (!m_axis_tuser[0]) begin
          $error("output resumed at a bin other than 0");
          errors++;
        end
        check_resume = 1'b0;
      end
      if (expected.size() == 0) begin
        $error("beat with nothing written");
        errors++;
      end else if (expected[0] != {m_axis_tlast, m_axis_tuser, m_axis_tdata}) begin
        $error("beat %0d differs from the word written", received);
        errors++;
        void'(expected.pop_front());
      end else begin
        void'(expected.pop_front());
      end
    end
    was_stalled <= m_axis_tvalid && !m_axis_tready && rst_link_n;
    held <= {m_axis_tlast, m_axis_tuser, m_axis_tdata};
  end

  task automatic beams(input int count, input int first_bin);
    for (int k = 0; k < count; k++) begin
      @(negedge clk_core);
      beam_valid = 1'b1;
      beam_sof = ((first_bin + k) % 256) == 0;
      beam_data = {4{32'((first_bin + k) % 256) ^ 32'h5A5A0000 ^ 32'(received)}};
      @(negedge clk_core);
      beam_valid = 1'b0;
    end
  endtask

  task automatic respond(input logic [15:0] address, input logic [31:0] value);
    @(negedge clk_core);
    response_valid = 1'b1;
    response_address = address;
    response_value = value;
    @(negedge clk_core);
    response_valid = 1'b0;
  endtask

  initial begin
    core_rst_n = 1'b0;
    core_write_enable = 1'b0;
    rst_link_n = 1'b0;
    bin_ready = 1'b0;
    beam_valid = 1'b0;
    beam_sof = 1'b0;
    beam_data = '0;
    response_valid = 1'b0;
    response_address = '0;
    response_value = '0;
    m_axis_tready = 1'b1;
    repeat (6) @(negedge clk_link);
    rst_link_n = 1'b1;
    @(negedge clk_core);
    core_write_enable = 1'b1;
    @(negedge clk_core);
    core_rst_n = 1'b1;
    bin_ready = 1'b1;
    repeat (20) @(negedge clk_core);

    // a frame with two responses
    fork
      beams(256, 0);
      begin
        repeat (40) @(negedge clk_core);
        respond(16'h0002, 32'hFEB8);
        wait (!response_busy);
        repeat (70) @(negedge clk_core);
        respond(16'h0005, 32'd68000);
      end
    join
    repeat (40) @(negedge clk_core);
    if (received != 258 || responses != 2) begin
      $error("frame gave %0d beats and %0d responses", received, responses);
      errors++;
    end

    // core reset alone while the output is stalled
    m_axis_tready = 1'b0;
    fork
      beams(40, 0);
      begin
        repeat (50) @(negedge clk_core);
        core_write_enable = 1'b0;
        @(negedge clk_core);
        core_rst_n = 1'b0;
      end
    join
    repeat (40) @(negedge clk_link);
    m_axis_tready = 1'b1;
    repeat (60) @(negedge clk_link);
    if (expected.size() != 0 || received != 258 + 17) begin
      $error("core reset drained %0d beats with %0d left", received - 258, expected.size());
      errors++;
    end
    core_write_enable = 1'b1;
    @(negedge clk_core);
    core_rst_n = 1'b1;
    repeat (20) @(negedge clk_core);

    // overflow drops to the next bin 0
    overflows = 0;
    m_axis_tready = 1'b0;
    beams(30, 0);
    if (overflows != 1) begin
      $error("overflow pulses %0d", overflows);
      errors++;
    end
    m_axis_tready = 1'b1;
    check_resume = 1'b1;
    beams(256 - 30 + 10, 30);
    repeat (40) @(negedge clk_core);

    // link reset alone in mid-frame
    fork
      beams(200, 10);
      begin
        repeat (100) @(negedge clk_core);
        #1 rst_link_n = 1'b0;
        #0.1;
        if (m_axis_tvalid) begin
          $error("tvalid held through the link reset");
          errors++;
        end
        expected.delete();
        repeat (5) @(negedge clk_link);
        rst_link_n = 1'b1;
        check_resume = 1'b1;
      end
    join
    beams(50, 210);
    repeat (40) @(negedge clk_core);
    if (check_resume || expected.size() != 0) begin
      $error("no resume at bin 0 after the link reset, %0d words left", expected.size());
      errors++;
    end

    if (errors == 0) begin
      $display("PASS tb_egress");
    end
    $finish;
  end

endmodule
