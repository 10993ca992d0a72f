module nsb_phase (
  input  logic        clk,
  input  logic [17:0] frequency,
  input  logic [16:0] gain,
  input  logic [31:0] delay,
  output logic [31:0] weight
);

  localparam int STEPS = 13;
  localparam int STAGES = 7;
  localparam logic [17:0] ATAN [STEPS] = '{
    18'd32768, 18'd19344, 18'd10221, 18'd5188, 18'd2604, 18'd1303, 18'd652,
    18'd326, 18'd163, 18'd81, 18'd41, 18'd20, 18'd10
  };

  // phase: bits of frequency times delay below one turn, multiplied in two halves of the frequency
  logic [31:0] product_low;
  logic [22:0] product_high;
  logic [16:0] gain1;
  logic [31:0] product_sum;
  logic [15:0] phase;
  logic [16:0] gain2;

  always_ff @(posedge clk) begin
    product_low <= 32'(frequency[8:0] * delay);
    product_high <= 23'(frequency[17:9] * delay[22:0]);
    gain1 <= gain;
  end

  assign product_sum = product_low + {product_high, 9'd0};

  always_ff @(posedge clk) begin
    phase <= product_sum[31:16];
    gain2 <= gain1;
  end

  // half-turn fold so the micro-rotations cover the remaining quarter turn either way
  logic               fold;
  logic signed [18:0] x [STAGES + 1];
  logic signed [18:0] y [STAGES + 1];
  logic signed [17:0] z [STAGES + 1];

  assign fold = phase[15] ^ phase[14];

  always_ff @(posedge clk) begin
    x[0] <= fold ? -19'(gain2) : 19'(gain2);
    y[0] <= '0;
    z[0] <= 18'(signed'(phase ^ {fold, 15'd0})) <<< 2;
  end

  // two micro-rotations a stage, the last stage one and the rounding; each turns by -atan(2^-i)
  // towards the remaining angle, which gives g exp(-j 2 pi phase)
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int FIRST = 2 * stage;
    localparam int COUNT = (FIRST + 2 <= STEPS) ? 2 : STEPS - FIRST;
    logic signed [18:0] xs [COUNT + 1];
    logic signed [18:0] ys [COUNT + 1];
    logic signed [17:0] zs [COUNT + 1];

    always_comb begin
      xs[0] = x[stage];
      ys[0] = y[stage];
      zs[0] = z[stage];
      for (int n = 0; n < COUNT; n++) begin
        if (!zs[n][17]) begin
          xs[n + 1] = xs[n] + (ys[n] >>> (FIRST + n));
          ys[n + 1] = ys[n] - (xs[n] >>> (FIRST + n));
          zs[n + 1] = zs[n] - ATAN[FIRST + n];
        end else begin
          xs[n + 1] = xs[n] - (ys[n] >>> (FIRST + n));
          ys[n + 1] = ys[n] + (xs[n] >>> (FIRST + n));
          zs[n + 1] = zs[n] + ATAN[FIRST + n];
        end
      end
    end

    always_ff @(posedge clk) begin
      x[stage + 1] <= xs[COUNT];
      y[stage + 1] <= ys[COUNT];
      z[stage + 1] <= zs[COUNT];
    end
  end

  // weight, LSB 2^-14, Q above I
  function automatic logic [15:0] round_weight(input logic signed [18:0] value);
    logic signed [17:0] rounded;
    rounded = 18'((20'(value) + 20'sd2) >>> 2);
    if (rounded > 18'sd32767) begin
      return 16'h7FFF;
    end
    if (rounded < -18'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  assign weight = {round_weight(y[STAGES]), round_weight(x[STAGES])};

endmodule
