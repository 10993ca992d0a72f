`timescale 1ns / 1ps

// Follows each start-of-frame bin through the pipeline of nsb_top and u_beam0. A start of frame comes once in
// 512 clocks, so every stage sees it alone and no other bin can be mistaken for it.
module latency_probe (
  input logic clk,
  input logic core_rst_n,
  input logic [9:0] stage
);

  localparam int STAGES = 10;
  localparam int LIMIT = 13;
  localparam int FRAMES = 4;

  // A register seen high at an edge took the bin one edge before. bin_taken is high in the clock after the input
  // register took the beat, as a register output would be, and the FIFO is written at the edge that samples
  // beam_write.
  localparam string NAMES [STAGES] = '{"input_register", "hub_register", "partition_input_register",
    "lane_product_pass0", "lane_product_pass1", "pass_accumulation", "rounding", "partition_output_register",
    "beam_packing", "fifo_write"};
  localparam int EDGE_OFFSET [STAGES] = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 0};

  longint sample = 0;
  longint seen [STAGES];
  int frames = 0;
  int failures = 0;

  initial begin
    for (int s = 0; s < STAGES; s++) seen[s] = -1;
  end

  always @(posedge clk) begin
    sample <= sample + 1;
    if (core_rst_n === 1'b1) begin
      for (int s = 0; s < STAGES; s++) begin
        if (stage[s] === 1'b1) seen[s] = sample;
      end
      if (stage[STAGES - 1] === 1'b1 && frames < FRAMES) begin
        longint start;
        longint last;
        start = seen[0] - EDGE_OFFSET[0];
        last = start;
        frames++;
        for (int s = 0; s < STAGES; s++) begin
          longint taken;
          taken = seen[s] - EDGE_OFFSET[s];
          if (seen[s] < 0 || taken < last || taken - start > 64) begin
            $display("LATENCY stage %s not seen in order for frame %0d", NAMES[s], frames);
            failures++;
          end else begin
            $display("LATENCY frame %0d stage %s edge %0d clocks %0d", frames, NAMES[s], taken - start, taken - last);
          end
          last = taken;
        end
        $display("LATENCY frame %0d total %0d limit %0d", frames, last - start, LIMIT);
        if (last - start > LIMIT) failures++;
      end
    end
  end

  final begin
    if (frames == 0) $display("LATENCY FAIL no start of frame reached the FIFO");
    else if (failures > 0) $display("LATENCY FAIL %0d problems", failures);
    else $display("LATENCY PASS %0d frames", frames);
  end

endmodule

bind nsb_top latency_probe u_latency_probe (
  .clk        (clk_core),
  .core_rst_n (core_rst_n),
  .stage      ({beam_write && u_egress.pack_sof,
                u_egress.pack_valid && u_egress.pack_sof,
                u_beam0.beam_valid && u_beam0.beam_sof,
                u_beam0.u_combine.stage_valid[0] && u_beam0.u_combine.stage_sof[0],
                u_beam0.u_combine.sum_done && u_beam0.u_combine.sum_sof,
                u_beam0.last_delay && u_beam0.u_combine.sum_sof && !u_beam0.u_combine.sum_done,
                u_beam0.sof_delay,
                u_beam0.input_valid && u_beam0.input_sof,
                u_ingress.bin_valid && u_ingress.bin_sof,
                bin_taken && u_ingress.in_sof})
);
