module nsb_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [33:0] dividend,
  input  logic [17:0] divisor,
  output logic        busy,
  output logic [33:0] quotient
);

  logic [18:0] remainder;
  logic [17:0] held_divisor;
  logic [4:0]  count;

  logic [18:0] first_trial;
  logic [18:0] first_remainder;
  logic        first_bit;
  logic [18:0] second_trial;
  logic [18:0] second_remainder;
  logic        second_bit;

  // two restoring steps a clock, the quotient shifting in below the unused dividend bits
  always_comb begin
    first_trial = {remainder[17:0], quotient[33]};
    first_bit = first_trial >= {1'b0, held_divisor};
    first_remainder = first_bit ? first_trial - {1'b0, held_divisor} : first_trial;
    second_trial = {first_remainder[17:0], quotient[32]};
    second_bit = second_trial >= {1'b0, held_divisor};
    second_remainder = second_bit ? second_trial - {1'b0, held_divisor} : second_trial;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= '0;
    end else if (start) begin
      busy <= 1'b1;
      count <= 5'd16;
    end else if (busy) begin
      busy <= count != '0;
      count <= count - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= '0;
      held_divisor <= divisor;
      quotient <= dividend;
    end else if (busy) begin
      remainder <= second_remainder;
      quotient <= {quotient[31:0], first_bit, second_bit};
    end
  end

endmodule
