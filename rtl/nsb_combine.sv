module nsb_combine #(
  parameter int LANES = 4,
  parameter int DELAY = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                first,
  input  logic                last,
  input  logic                sof,
  input  logic [LANES*26-1:0] lane_real,
  input  logic [LANES*26-1:0] lane_imag,
  output logic                beam_valid,
  output logic                beam_sof,
  output logic [31:0]         beam_data
);

  // sum over the lanes and the two passes, started with the rounding constant of half an output LSB
  logic signed [27:0] lane_sum_real;
  logic signed [27:0] lane_sum_imag;
  logic signed [28:0] sum_real;
  logic signed [28:0] sum_imag;
  logic               sum_done;
  logic               sum_sof;

  always_comb begin
    lane_sum_real = '0;
    lane_sum_imag = '0;
    for (int j = 0; j < LANES; j++) begin
      lane_sum_real = lane_sum_real + 28'(signed'(lane_real[26*j +: 26]));
      lane_sum_imag = lane_sum_imag + 28'(signed'(lane_imag[26*j +: 26]));
    end
  end

  always_ff @(posedge clk) begin
    if (first) begin
      sum_real <= 29'(lane_sum_real) + 29'sd64;
      sum_imag <= 29'(lane_sum_imag) + 29'sd64;
    end else begin
      sum_real <= sum_real + 29'(lane_sum_real);
      sum_imag <= sum_imag + 29'(lane_sum_imag);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_done <= 1'b0;
      sum_sof <= 1'b0;
    end else begin
      sum_done <= last;
      if (first) begin
        sum_sof <= sof;
      end
    end
  end

  // rounding: one input LSB is 64 output LSBs
  function automatic logic [15:0] round_output(input logic signed [28:0] value);
    logic signed [21:0] shifted;
    shifted = 22'(value >>> 7);
    if (shifted > 22'sd32767) begin
      return 16'h7FFF;
    end
    if (shifted < -22'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  // output register and the stages that hold the partition's latency
  logic        stage_valid [DELAY + 1];
  logic        stage_sof [DELAY + 1];
  logic [31:0] stage_data [DELAY + 1];
  logic        stage_load [DELAY + 1];
  logic        stage_gate_enable [DELAY + 1];
  logic        stage_clk [DELAY + 1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n <= DELAY; n++) begin
        stage_valid[n] <= 1'b0;
        stage_sof[n] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= sum_done;
      stage_sof[0] <= sum_done & sum_sof;
      for (int n = 1; n <= DELAY; n++) begin
        stage_valid[n] <= stage_valid[n - 1];
        stage_sof[n] <= stage_sof[n - 1];
      end
    end
  end

  // each later stage loads only when the stage before holds a new word. In any other clock the stage before
  // has not changed since this stage last copied it, so the words leave as they did with a copy in every clock.
  assign stage_load[0] = sum_done;

  for (genvar n = 1; n <= DELAY; n++) begin : g_load
    assign stage_load[n] = stage_valid[n - 1];
  end

  for (genvar n = 0; n <= DELAY; n++) begin : g_stage
    assign stage_gate_enable[n] = stage_load[n];

    nsb_clock_gate u_stage_gate (
      .clk      (clk),
      .enable   (stage_gate_enable[n] || !rst_n),
      .scan_en  (scan_en),
      .gclk     (stage_clk[n])
    );

    gate_open_stage : assert property (@(posedge clk) disable iff (!rst_n) stage_load[n] |-> stage_gate_enable[n]);
`ifndef SYNTHESIS
    gate_reset_stage : assert property (@(posedge clk) !rst_n |-> u_stage_gate.enable);
`endif

    logic [31:0] data;

    if (n == 0) begin : g_first
      always_ff @(posedge stage_clk[n] or negedge rst_n) begin
        if (!rst_n) begin
          data <= '0;
        end else if (stage_load[n]) begin
          data <= {round_output(sum_imag), round_output(sum_real)};
        end
      end
    end else begin : g_copy
      always_ff @(posedge stage_clk[n] or negedge rst_n) begin
        if (!rst_n) begin
          data <= '0;
        end else if (stage_load[n]) begin
          data <= stage_data[n - 1];
        end
      end
    end

    assign stage_data[n] = data;
  end

  assign beam_valid = stage_valid[DELAY];
  assign beam_sof = stage_sof[DELAY];
  assign beam_data = stage_data[DELAY];

endmodule
