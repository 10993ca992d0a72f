module nsb_weight_fifo #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       flush,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else if (flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + ($bits(count))'(push) - ($bits(count))'(pop);
    end
  end

  // each entry on its own gated clock, so its bits need no load multiplexer
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    nsb_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (push && write_pointer == POINTER_BITS'(i)),
      .scan_en  (scan_en),
      .gclk     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entries[i] <= push_data;
    end
  end

  assign head = entries[read_pointer];

endmodule
