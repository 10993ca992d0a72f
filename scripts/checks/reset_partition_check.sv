module reset_partition_check #(
  parameter int START = 1,
  parameter int LAST = 1
) (
  input logic       clk_core,
  input logic       rst_core_n,
  input logic       beam_valid,
  input logic       beam_sof,
  input logic [3:0] beam_status
);

  int clocks = 0;
  int unknown = 0;

  // clocks after the partition's own reset is released
  always @(posedge clk_core)
    if (rst_core_n === 1'b1 || clocks > 0)
      clocks++;

  always @(negedge clk_core)
    if (clocks >= START && clocks <= LAST) begin
      if ($isunknown({beam_valid, beam_sof, beam_status})) begin
        unknown++;
        if (unknown <= 5)
          $error("%m: clock %0d: beam_valid %b beam_sof %b beam_status %b", clocks, beam_valid, beam_sof, beam_status);
      end
      if (clocks == LAST)
        $display("%m: %0d clocks checked from clock %0d, %0d with an unknown output", LAST - START + 1, START, unknown);
    end

endmodule
