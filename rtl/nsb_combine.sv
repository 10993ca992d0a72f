module nsb_combine #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                first,
  input  logic                last,
  input  logic                sof,
  input  logic [LANES*27-1:0] lane_real,
  input  logic [LANES*27-1:0] lane_imag,
  output logic                beam_valid,
  output logic                beam_sof,
  output logic [31:0]         beam_data
);

  // adder tree over the lanes
  logic signed [28:0] lane_sum_real;
  logic signed [28:0] lane_sum_imag;
  logic signed [28:0] tree_real;
  logic signed [28:0] tree_imag;
  logic               tree_first;
  logic               tree_last;
  logic               tree_sof;

  always_comb begin
    lane_sum_real = '0;
    lane_sum_imag = '0;
    for (int j = 0; j < LANES; j++) begin
      lane_sum_real = lane_sum_real + 29'(signed'(lane_real[27*j +: 27]));
      lane_sum_imag = lane_sum_imag + 29'(signed'(lane_imag[27*j +: 27]));
    end
  end

  always_ff @(posedge clk) begin
    tree_real <= lane_sum_real;
    tree_imag <= lane_sum_imag;
  end

  // pass accumulation, started with the rounding constant of half an output LSB
  logic signed [29:0] sum_real;
  logic signed [29:0] sum_imag;
  logic               sum_done;
  logic               sum_sof;

  always_ff @(posedge clk) begin
    if (tree_first) begin
      sum_real <= 30'(tree_real) + 30'sd128;
      sum_imag <= 30'(tree_imag) + 30'sd128;
    end else begin
      sum_real <= sum_real + 30'(tree_real);
      sum_imag <= sum_imag + 30'(tree_imag);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_first <= 1'b0;
      tree_last <= 1'b0;
      tree_sof <= 1'b0;
      sum_done <= 1'b0;
      sum_sof <= 1'b0;
    end else begin
      tree_first <= first;
      tree_last <= last;
      tree_sof <= sof;
      sum_done <= tree_last;
      if (tree_first) begin
        sum_sof <= tree_sof;
      end
    end
  end

  // rounding: one input LSB is 64 output LSBs
  function automatic logic [15:0] round_output(input logic signed [29:0] value);
    logic signed [21:0] shifted;
    shifted = 22'(value >>> 8);
    if (shifted > 22'sd32767) begin
      return 16'h7FFF;
    end
    if (shifted < -22'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_valid <= 1'b0;
      beam_sof <= 1'b0;
      beam_data <= '0;
    end else begin
      beam_valid <= sum_done;
      if (sum_done) begin
        beam_sof <= sum_sof;
        beam_data <= {round_output(sum_imag), round_output(sum_real)};
      end else begin
        beam_sof <= 1'b0;
      end
    end
  end

endmodule
