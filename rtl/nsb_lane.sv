module nsb_lane (
  input  logic               clk,
  input  logic               second_pass,
  input  logic [19:0]        sample_low,
  input  logic [19:0]        sample_high,
  input  logic [31:0]        weight,
  output logic signed [26:0] out_real,
  output logic signed [26:0] out_imag
);

  // operand select
  logic signed [9:0]  x_real;
  logic signed [9:0]  x_imag;
  logic signed [15:0] w_real;
  logic signed [15:0] w_imag;

  always_ff @(posedge clk) begin
    if (second_pass) begin
      x_real <= sample_high[9:0];
      x_imag <= sample_high[19:10];
    end else begin
      x_real <= sample_low[9:0];
      x_imag <= sample_low[19:10];
    end
    w_real <= weight[15:0];
    w_imag <= weight[31:16];
  end

  // multiply, in the high and low bytes of the weight
  logic signed [17:0] rr_high;
  logic signed [17:0] ii_high;
  logic signed [17:0] ri_high;
  logic signed [17:0] ir_high;
  logic signed [18:0] rr_low;
  logic signed [18:0] ii_low;
  logic signed [18:0] ri_low;
  logic signed [18:0] ir_low;

  always_ff @(posedge clk) begin
    rr_high <= $signed(w_real[15:8]) * x_real;
    ii_high <= $signed(w_imag[15:8]) * x_imag;
    ri_high <= $signed(w_real[15:8]) * x_imag;
    ir_high <= $signed(w_imag[15:8]) * x_real;
    rr_low <= $signed({1'b0, w_real[7:0]}) * x_real;
    ii_low <= $signed({1'b0, w_imag[7:0]}) * x_imag;
    ri_low <= $signed({1'b0, w_real[7:0]}) * x_imag;
    ir_low <= $signed({1'b0, w_imag[7:0]}) * x_real;
  end

  // conj(w) x
  always_ff @(posedge clk) begin
    out_real <= (27'(rr_high) <<< 8) + (27'(ii_high) <<< 8) + 27'(rr_low) + 27'(ii_low);
    out_imag <= (27'(ri_high) <<< 8) - (27'(ir_high) <<< 8) + 27'(ri_low) - 27'(ir_low);
  end

endmodule
