module nsb_pilot_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,

  input  logic        read,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,

  input  logic [3:0]  period_index,
  output logic [20:0] period
);

  logic        sram_cs;
  logic        sram_we;
  logic [7:0]  sram_address;
  logic [31:0] sram_data;
  logic        store_write;

  // a write wins over a fit read, which the solver never overlaps
  assign store_write = write_valid & ~write_address[8];

  always_ff @(posedge clk) begin
    sram_cs <= store_write | read;
    sram_we <= store_write;
    sram_address <= store_write ? write_address[7:0] : read_address;
  end

  // write data, taken only with a store write since the macro ignores it in a read
  logic sram_data_gate_enable;
  logic sram_data_clk;

  assign sram_data_gate_enable = store_write;

  nsb_clock_gate u_data_gate (
    .clk      (clk),
    .enable   (sram_data_gate_enable),
    .scan_en  (scan_en),
    .gclk     (sram_data_clk)
  );

  gate_open_sram_data : assert property (@(posedge clk) disable iff (!rst_n) store_write |-> sram_data_gate_enable);

  always_ff @(posedge sram_data_clk) begin
    if (store_write) begin
      sram_data <= write_data;
    end
  end

  nsb_sram_256x32 u_pilot (
    .clk    (clk),
    .cs     (sram_cs),
    .we     (sram_we),
    .addr   (sram_address),
    .wdata  (sram_data),
    .rdata  (read_data)
  );

  // pilot periods, at most 2^20 for a carrier of 4,096 bins or more, so only bits 20:0 are kept. A period write
  // is registered at the port and lands a clock later, so that the address decode starts from a register of the
  // partition; the fit reads the periods only after pilot_done, which follows the last period write by more
  // than a clock.
  logic [20:0] periods [16];
  logic        period_write;
  logic [3:0]  period_slot;
  logic [20:0] period_data;
  logic        period_gate_enable;
  logic        period_clk;

  always_ff @(posedge clk) begin
    period_write <= write_valid && write_address[8:4] == 5'b10000;
    period_slot <= write_address[3:0];
    period_data <= write_data[20:0];
  end

  // period registers
  assign period_gate_enable = period_write;

  nsb_clock_gate u_period_gate (
    .clk      (clk),
    .enable   (period_gate_enable),
    .scan_en  (scan_en),
    .gclk     (period_clk)
  );

  gate_open_periods : assert property (@(posedge clk) disable iff (!rst_n) period_write |-> period_gate_enable);

  always_ff @(posedge period_clk) begin
    if (period_write) begin
      periods[period_slot] <= period_data;
    end
  end

  assign period = periods[period_index];

endmodule
