module nsb_phase (
  input  logic        clk,
  input  logic [16:0] frequency,
  input  logic [16:0] gain,
  input  logic [31:0] delay,
  output logic [31:0] weight
);

  localparam int STEPS = 12;
  localparam int STAGES = 6;
  localparam int PER_STAGE = STEPS / STAGES;
  localparam logic [15:0] PRODUCT_BIAS = 16'd4;
  localparam logic [17:0] ATAN [STEPS] = '{
    18'd32768, 18'd19344, 18'd10221, 18'd5188, 18'd2604, 18'd1303,
    18'd652, 18'd326, 18'd163, 18'd81, 18'd41, 18'd20
  };

  // bits 31 to 16 of frequency times delay, from the partial products at or above bit 16 alone, in two
  // halves of the frequency; the bias stands in for the mean of the partial products left out
  logic [15:0] low_sum;
  logic [15:0] high_sum;
  logic [15:0] product_low;
  logic [15:0] product_high;
  logic [16:0] gain1;

  always_comb begin
    low_sum = '0;
    high_sum = '0;
    for (int i = 0; i < 9; i++) begin
      low_sum = low_sum + (frequency[i] ? delay[31 - i -: 16] : 16'd0);
    end
    for (int i = 9; i < 17; i++) begin
      high_sum = high_sum + (frequency[i] ? delay[31 - i -: 16] : 16'd0);
    end
  end

  always_ff @(posedge clk) begin
    product_low <= low_sum;
    product_high <= high_sum;
    gain1 <= gain;
  end

  // phase, folded by half a turn when it lies between a quarter and three quarters of a turn, so that the
  // micro-rotations cover the rest
  logic [15:0]        phase;
  logic               fold;
  logic signed [17:0] x0;
  logic signed [17:0] z0;

  assign phase = product_low + product_high + PRODUCT_BIAS;
  assign fold = phase[15] ^ phase[14];
  assign x0 = fold ? -18'(gain1) : 18'(gain1);
  assign z0 = 18'(signed'(phase ^ {fold, 15'd0})) <<< 2;

  // three micro-rotations a stage, each turning by -atan(2^-i) towards the remaining angle, which gives
  // g exp(-j 2 pi phase); the first stage follows the fold in the same clock, and the remaining angle
  // loses three bits a stage
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int FIRST = PER_STAGE * stage;
    localparam int ANGLE_IN = 18 - PER_STAGE * stage;
    localparam int ANGLE_OUT = ANGLE_IN - PER_STAGE;
    logic signed [17:0]          x_in;
    logic signed [17:0]          y_in;
    logic signed [ANGLE_IN-1:0]  z_in;
    logic signed [17:0]          xs [PER_STAGE + 1];
    logic signed [17:0]          ys [PER_STAGE + 1];
    logic signed [ANGLE_IN-1:0]  zs [PER_STAGE + 1];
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
      for (int n = 0; n < PER_STAGE; n++) begin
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
        x <= xs[PER_STAGE];
        y <= ys[PER_STAGE];
        z <= ANGLE_OUT'(zs[PER_STAGE]);
      end
    end else begin : g_register
      assign x = xs[PER_STAGE];
      assign y = ys[PER_STAGE];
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
