module tb_wrappers;

  logic clk = 1'b0;
  logic cs;
  logic we;
  logic [7:0] addr;
  logic [31:0] wdata;
  logic [31:0] rdata32;
  logic [63:0] rdata64;
  logic enable;
  logic scan_en;
  logic gclk;
  logic rst_n;
  logic scan_mode;
  logic rst_n_out;
  logic [2:0] sync_q;
  int errors = 0;
  int gated_edges = 0;

  always #5 clk = ~clk;

  nsb_sram_256x32 u_ram32 (.clk(clk), .cs(cs), .we(we), .addr(addr), .wdata(wdata), .rdata(rdata32));
  nsb_sram_256x64 u_ram64 (.clk(clk), .cs(cs), .we(we), .addr(addr), .wdata({~wdata, wdata}), .rdata(rdata64));
  nsb_clock_gate u_gate (.clk(clk), .enable(enable), .scan_en(scan_en), .gclk(gclk));
  nsb_reset_sync u_rsync (.clk(clk), .rst_n_in(rst_n), .scan_mode(scan_mode), .rst_n_out(rst_n_out));
  nsb_sync #(.WIDTH(3)) u_sync (.clk(clk), .rst_n(rst_n), .d(3'b101), .q(sync_q));

  always @(posedge gclk) gated_edges++;

  initial begin
    cs = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata = '0;
    enable = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    if (rst_n_out !== 1'b0 || sync_q !== 3'b000) begin
      $error("reset not held");
      errors++;
    end
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    if (rst_n_out !== 1'b0) begin
      $error("reset released after one edge");
      errors++;
    end
    @(posedge clk);
    #1;
    if (rst_n_out !== 1'b1 || sync_q !== 3'b101) begin
      $error("reset or sync not released after two edges");
      errors++;
    end
    rst_n = 1'b0;
    #1;
    if (rst_n_out !== 1'b0) begin
      $error("reset not asserted at once");
      errors++;
    end
    scan_mode = 1'b1;
    rst_n = 1'b1;
    #1;
    if (rst_n_out !== 1'b1) begin
      $error("scan mode bypass");
      errors++;
    end
    scan_mode = 1'b0;

    // write then read back
    for (int i = 0; i < 4; i++) begin
      @(posedge clk);
      #1;
      cs = 1'b1;
      we = 1'b1;
      addr = 8'(i * 17);
      wdata = 32'hA5000000 + 32'(i);
    end
    @(posedge clk);
    #1;
    cs = 1'b0;
    we = 1'b0;
    for (int i = 0; i < 4; i++) begin
      @(posedge clk);
      #1;
      cs = 1'b1;
      addr = 8'(i * 17);
      @(posedge clk);
      #1;
      cs = 1'b0;
      if (rdata32 === 32'hA5000000 + 32'(i)) begin
        $error("read data one clock early");
        errors++;
      end
      @(posedge clk);
      #1;
      if (rdata32 !== 32'hA5000000 + 32'(i) || rdata64 !== {~(32'hA5000000 + 32'(i)), 32'hA5000000 + 32'(i)}) begin
        $error("read %0d gave %h", i, rdata32);
        errors++;
      end
    end

    // clock gate
    gated_edges = 0;
    repeat (4) @(posedge clk);
    #1;
    enable = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    enable = 1'b0;
    scan_en = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    scan_en = 1'b0;
    repeat (3) @(posedge clk);
    if (gated_edges != 7) begin
      $error("gated clock gave %0d edges", gated_edges);
      errors++;
    end

    if (errors == 0) $display("PASS tb_wrappers");
    $finish;
  end

endmodule
