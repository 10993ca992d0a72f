module nsb_lane (
  input  logic               clk,
  input  logic               second_pass,
  input  logic [19:0]        sample_low,
  input  logic [19:0]        sample_high,
  input  logic [29:0]        weight,
  output logic signed [25:0] out_real,
  output logic signed [25:0] out_imag
);

  // conj(w) x of the pass's element, each part a sum of two products
  logic signed [9:0]  sample_real;
  logic signed [9:0]  sample_imag;
  logic signed [14:0] weight_real;
  logic signed [14:0] weight_imag;

  assign sample_real = second_pass ? sample_high[9:0] : sample_low[9:0];
  assign sample_imag = second_pass ? sample_high[19:10] : sample_low[19:10];
  assign weight_real = weight[14:0];
  assign weight_imag = weight[29:15];

  always_ff @(posedge clk) begin
    out_real <= 26'(weight_real * sample_real) + 26'(weight_imag * sample_imag);
    out_imag <= 26'(weight_real * sample_imag) - 26'(weight_imag * sample_real);
  end

endmodule
