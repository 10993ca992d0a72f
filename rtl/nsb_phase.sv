module nsb_phase (
  input  logic        clk,
  input  logic [17:0] frequency,
  input  logic [16:0] gain,
  input  logic [31:0] delay,
  output logic [31:0] weight
);

  localparam int STEPS = 12;
  localparam int STAGES = STEPS / 2;
  localparam logic [17:0] ATAN [STEPS] = '{
    18'd32768, 18'd19344, 18'd10221, 18'd5188, 18'd2604, 18'd1303,
    18'd652, 18'd326, 18'd163, 18'd81, 18'd41, 18'd20
  };

  // frequency times delay, in two halves of the frequency
  logic [31:0] product_low;
  logic [22:0] product_high;
  logic [16:0] gain1;

  always_ff @(posedge clk) begin
    product_low <= 32'(frequency[8:0] * delay);
    product_high <= 23'(frequency[17:9] * delay[22:0]);
    gain1 <= gain;
  end

  // phase, the bits of the product below one turn, folded by half a turn when it lies between a quarter
  // and three quarters of a turn, so that the micro-rotations cover the rest
  logic [31:0]        product_sum;
  logic [15:0]        phase;
  logic               fold;
  logic signed [17:0] x0;
  logic signed [17:0] z0;

  assign product_sum = product_low + {product_high, 9'd0};
  assign phase = product_sum[31:16];
  assign fold = phase[15] ^ phase[14];
  assign x0 = fold ? -18'(gain1) : 18'(gain1);
  assign z0 = 18'(signed'(phase ^ {fold, 15'd0})) <<< 2;

  // two micro-rotations a stage, each turning by -atan(2^-i) towards the remaining angle, which gives
  // g exp(-j 2 pi phase); the first stage follows the fold in the same clock, and the remaining angle
  // loses two bits a stage
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int FIRST = 2 * stage;
    localparam int ANGLE_IN = 18 - 2 * stage;
    localparam int ANGLE_OUT = ANGLE_IN - 2;
    logic signed [17:0]          x_in;
    logic signed [17:0]          y_in;
    logic signed [ANGLE_IN-1:0]  z_in;
    logic signed [17:0]          xs [3];
    logic signed [17:0]          ys [3];
    logic signed [ANGLE_IN-1:0]  zs [3];
    logic signed [17:0]          x;
    logic signed [17:0]          y;
    logic signed [ANGLE_OUT-1:0] z;

    if (stage == 0) begin : g_input
      assign x_in = x0;
      assign y_in = '0;
      assign z_in = z0;
    end else begin : g_input
      assign x_in = g_stage[stage - 1].x;
      assign y_in = g_stage[stage - 1].y;
      assign z_in = ANGLE_IN'(g_stage[stage - 1].z);
    end

    always_comb begin
      xs[0] = x_in;
      ys[0] = y_in;
      zs[0] = z_in;
      for (int n = 0; n < 2; n++) begin
        if (!zs[n][ANGLE_IN-1]) begin
          xs[n + 1] = xs[n] + (ys[n] >>> (FIRST + n));
          ys[n + 1] = ys[n] - (xs[n] >>> (FIRST + n));
          zs[n + 1] = zs[n] - ANGLE_IN'(ATAN[FIRST + n]);
        end else begin
          xs[n + 1] = xs[n] - (ys[n] >>> (FIRST + n));
          ys[n + 1] = ys[n] + (xs[n] >>> (FIRST + n));
          zs[n + 1] = zs[n] + ANGLE_IN'(ATAN[FIRST + n]);
        end
      end
    end

    if (stage < STAGES - 1) begin : g_register
      always_ff @(posedge clk) begin
        x <= xs[2];
        y <= ys[2];
        z <= ANGLE_OUT'(zs[2]);
      end
    end else begin : g_register
      assign x = xs[2];
      assign y = ys[2];
      assign z = '0;
    end
  end

  // weight, LSB 2^-14, Q above I, rounded in the last stage's clock
  function automatic logic [15:0] round_weight(input logic signed [17:0] value);
    logic signed [16:0] rounded;
    rounded = 17'((19'(value) + 19'sd2) >>> 2);
    if (rounded > 17'sd32767) begin
      return 16'h7FFF;
    end
    return rounded[15:0];
  endfunction

  always_ff @(posedge clk) begin
    weight <= {round_weight(g_stage[STAGES - 1].y), round_weight(g_stage[STAGES - 1].x)};
  end

endmodule
