module nsb_pilot_store (
  input  logic        clk,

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
    sram_data <= write_data;
  end

  nsb_sram_256x32 u_pilot (
    .clk    (clk),
    .cs     (sram_cs),
    .we     (sram_we),
    .addr   (sram_address),
    .wdata  (sram_data),
    .rdata  (read_data)
  );

  // pilot periods, at most 2^20 for a carrier of 4,096 bins or more, so only bits 20:0 are kept
  logic [20:0] periods [16];

  always_ff @(posedge clk) begin
    if (write_valid && write_address[8:4] == 5'b10000) begin
      periods[write_address[3:0]] <= write_data[20:0];
    end
  end

  assign period = periods[period_index];

endmodule
