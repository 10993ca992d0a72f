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
  int unknown_in_reset = 0;

  // clocks after the partition's own reset is released
  always @(posedge clk_core)
    if (rst_core_n === 1'b1 || clocks > 0)
      clocks++;

  // unknown outputs before the reset show that the run started from unknown values
  always @(negedge clk_core)
    if (clocks == 0 && $isunknown({beam_valid, beam_sof, beam_status}))
      unknown_in_reset++;

  always @(negedge clk_core)
    if (clocks >= START && clocks <= LAST) begin
      if ($isunknown({beam_valid, beam_sof, beam_status})) begin
        unknown++;
        if (unknown <= 5)
          $error("%m: clock %0d: beam_valid %b beam_sof %b beam_status %b", clocks, beam_valid, beam_sof, beam_status);
      end
      if (clocks == LAST)
        $display("%m: %0d clocks checked from clock %0d, %0d with an unknown output (%0d clocks unknown before the release)",
                 LAST - START + 1, START, unknown, unknown_in_reset);
    end

endmodule
