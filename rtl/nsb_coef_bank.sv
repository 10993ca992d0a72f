module nsb_coef_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fit_busy,
  input  logic        fit_write,
  input  logic [7:0]  fit_address,
  input  logic [63:0] fit_data,

  input  logic        read,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data,

  input  logic        wrap,
  output logic        ready,
  output logic        in_use
);

  // bank state: the fit writes the inactive bank, which is swapped in at a wrap once complete
  logic active;
  logic fit_busy_delayed;
  logic swap;

  assign swap = wrap & ready & ~fit_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      ready <= 1'b0;
      in_use <= 1'b0;
      fit_busy_delayed <= 1'b0;
    end else begin
      fit_busy_delayed <= fit_busy;
      if (swap) begin
        active <= ~active;
        in_use <= 1'b1;
      end
      if (fit_busy || swap) begin
        ready <= 1'b0;
      end else if (fit_busy_delayed) begin
        ready <= 1'b1;
      end
    end
  end

  // memory inputs, read from the active bank and written into the other
  logic        cs0;
  logic        we0;
  logic [7:0]  address0;
  logic        cs1;
  logic        we1;
  logic [7:0]  address1;
  logic [63:0] data;
  logic        data_gate_enable;
  logic        data_clk;

  always_ff @(posedge clk) begin
    cs0 <= active ? fit_write : read;
    we0 <= active & fit_write;
    address0 <= active ? fit_address : read_address;
    cs1 <= active ? read : fit_write;
    we1 <= ~active & fit_write;
    address1 <= active ? read_address : fit_address;
  end

  // one data register between the two macros, since only the inactive bank is written; it loads only with a
  // write, as the macros ignore it in a read
  assign data_gate_enable = fit_write;

  nsb_clock_gate u_data_gate (
    .clk      (clk),
    .enable   (data_gate_enable),
    .scan_en  (scan_en),
    .gclk     (data_clk)
  );

  gate_open_data : assert property (@(posedge clk) disable iff (!rst_n) fit_write |-> data_gate_enable);

  always_ff @(posedge data_clk) begin
    if (fit_write) begin
      data <= fit_data;
    end
  end

  logic [63:0] rdata0;
  logic [63:0] rdata1;

  nsb_sram_256x64 u_coef0 (
    .clk    (clk),
    .cs     (cs0),
    .we     (we0),
    .addr   (address0),
    .wdata  (data),
    .rdata  (rdata0)
  );

  nsb_sram_256x64 u_coef1 (
    .clk    (clk),
    .cs     (cs1),
    .we     (we1),
    .addr   (address1),
    .wdata  (data),
    .rdata  (rdata1)
  );

  // bank of each read, beside the memory's address register, macro and read register
  logic [2:0] read_bank;

  always_ff @(posedge clk) begin
    read_bank <= {read_bank[1:0], active};
  end

  assign read_data = read_bank[2] ? rdata1 : rdata0;

endmodule
