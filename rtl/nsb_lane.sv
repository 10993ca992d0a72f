module nsb_lane (
  input  logic               clk,
  input  logic               second_pass,
  input  logic [19:0]        sample_low,
  input  logic [19:0]        sample_high,
  input  logic [31:0]        weight,
  output logic signed [26:0] out_real,
  output logic signed [26:0] out_imag
);

  // conj(w) x with three products: k1 = wr (xr + xi), k2 = xr (-wi - wr), k3 = xi (wr - wi),
  // real part k1 - k3 and imaginary part k1 + k2

  // operand select and pre-adds
  logic signed [9:0]  sample_real;
  logic signed [9:0]  sample_imag;
  logic signed [15:0] weight_real;
  logic signed [15:0] weight_imag;
  logic signed [9:0]  x_real;
  logic signed [9:0]  x_imag;
  logic signed [10:0] x_sum;
  logic signed [15:0] w_real;
  logic signed [16:0] w_negative_sum;
  logic signed [16:0] w_difference;

  assign sample_real = second_pass ? sample_high[9:0] : sample_low[9:0];
  assign sample_imag = second_pass ? sample_high[19:10] : sample_low[19:10];
  assign weight_real = weight[15:0];
  assign weight_imag = weight[31:16];

  always_ff @(posedge clk) begin
    x_real <= sample_real;
    x_imag <= sample_imag;
    x_sum <= 11'(sample_real) + 11'(sample_imag);
    w_real <= weight_real;
    w_negative_sum <= -17'(weight_imag) - 17'(weight_real);
    w_difference <= 17'(weight_real) - 17'(weight_imag);
  end

  // multiply, each weight operand in a high part and an unsigned low byte
  logic signed [18:0] k1_high;
  logic signed [19:0] k1_low;
  logic signed [18:0] k2_high;
  logic signed [18:0] k2_low;
  logic signed [18:0] k3_high;
  logic signed [18:0] k3_low;

  always_ff @(posedge clk) begin
    k1_high <= $signed(w_real[15:8]) * x_sum;
    k1_low <= $signed({1'b0, w_real[7:0]}) * x_sum;
    k2_high <= $signed(w_negative_sum[16:8]) * x_real;
    k2_low <= $signed({1'b0, w_negative_sum[7:0]}) * x_real;
    k3_high <= $signed(w_difference[16:8]) * x_imag;
    k3_low <= $signed({1'b0, w_difference[7:0]}) * x_imag;
  end

  // sums
  logic signed [27:0] k1;
  logic signed [27:0] k2;
  logic signed [27:0] k3;

  assign k1 = (28'(k1_high) <<< 8) + 28'(k1_low);
  assign k2 = (28'(k2_high) <<< 8) + 28'(k2_low);
  assign k3 = (28'(k3_high) <<< 8) + 28'(k3_low);

  always_ff @(posedge clk) begin
    out_real <= 27'(k1 - k3);
    out_imag <= 27'(k1 + k2);
  end

endmodule
