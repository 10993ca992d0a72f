module nsb_phase (
  input  logic        clk,
  input  logic        quadrature_clk,
  input  logic [16:0] frequency,
  input  logic        cartesian,
  input  logic [14:0] gain,
  input  logic [31:0] delay,
  output logic [29:0] weight
);

  localparam int STEPS = 10;
  localparam int STAGES = 5;
  localparam int WIDTH = 15;
  localparam int COUNT [STAGES] = '{0, 2, 2, 2, 3};
  localparam int FIRSTS [STAGES] = '{1, 1, 3, 5, 7};
  localparam logic [15:0] PRODUCT_BIAS = 16'd3;
  localparam int GAIN_LIMIT = 9947;
  localparam logic [17:0] ATAN [STEPS] = '{
    18'd32768, 18'd19344, 18'd10221, 18'd5188, 18'd2604, 18'd1303,
    18'd652, 18'd326, 18'd163, 18'd81
  };

  // bits 31 to 16 of frequency times delay, from radix-4 digits of the frequency, each selecting 0 to 2
  // times the delay; a row keeps only its bits 31 to 16, negative rows are inverted there, and the bias
  // stands in for the mean of what is left out
  logic [15:0] product_sum;
  logic [15:0] phase;
  logic signed [WIDTH-1:0] gain1;
  logic [18:0] frequency_extended;

  assign frequency_extended = {2'b00, frequency};

  always_comb begin
    logic [1:0]  magnitude;
    logic        negative;
    logic [2:0]  bits;
    logic [31:0] multiple;
    logic [63:0] shifted;
    product_sum = PRODUCT_BIAS;
    for (int j = 0; j < 9; j++) begin
      bits = {frequency_extended[2 * j + 1], frequency_extended[2 * j], (j == 0) ? 1'b0 : frequency_extended[2 * j - 1]};
      case (bits)
        3'b000, 3'b111: magnitude = 2'd0;
        3'b011, 3'b100: magnitude = 2'd2;
        default: magnitude = 2'd1;
      endcase
      negative = bits[2] & (magnitude != 2'd0);
      case (magnitude)
        2'd1: multiple = delay;
        2'd2: multiple = delay << 1;
        default: multiple = '0;
      endcase
      shifted = 64'(multiple) << (2 * j);
      product_sum = product_sum + (negative ? ~shifted[31:16] : shifted[31:16]);
    end
  end

  // Q of a weight on I and Q, rounded to the weight's LSB from the delay's integer part and limited as I. The
  // delay is held at 0 for a gain and delay weight, so that the rounding and its register do not toggle.
  logic [31:0]        quadrature_delay;
  logic signed [32:0] quadrature_sum;
  logic signed [29:0] quadrature_rounded;
  logic signed [WIDTH-1:0] quadrature;
  logic signed [WIDTH-1:0] quadrature1;
  logic                    cartesian1;

  assign quadrature_delay = cartesian ? delay : 32'd0;
  assign quadrature_sum = 33'(signed'(quadrature_delay)) + 33'sd4;
  assign quadrature_rounded = 30'(quadrature_sum >>> 3);

  always_comb begin
    if (quadrature_rounded < -30'(GAIN_LIMIT)) begin
      quadrature = -WIDTH'(GAIN_LIMIT);
    end else if (quadrature_rounded > 30'(GAIN_LIMIT)) begin
      quadrature = WIDTH'(GAIN_LIMIT);
    end else begin
      quadrature = quadrature_rounded[WIDTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    phase <= product_sum;
    gain1 <= gain;
    cartesian1 <= cartesian;
  end

  // Q is taken only with a weight on I and Q, on a clock of its own
  always_ff @(posedge quadrature_clk) begin
    quadrature1 <= quadrature;
  end

  // phase, folded by half a turn when it lies between a quarter and three quarters of a turn, so that the
  // micro-rotations cover the rest; a weight on I and Q takes the phase 0
  logic                    fold;
  logic signed [17:0]      z0;
  logic signed [WIDTH-1:0] x1;
  logic signed [WIDTH-1:0] y1;
  logic signed [16:0]      z1;
  logic signed [WIDTH-1:0] in_phase;

  // I reaches the adders only for a weight on I and Q, so that they stay still for a gain
  assign in_phase = cartesian1 ? gain1 : '0;
  assign fold = ~cartesian1 & (phase[15] ^ phase[14]);
  assign z0 = cartesian1 ? 18'sd0 : 18'(signed'(phase ^ {fold, 15'd0})) <<< 2;

  // The first micro-rotation of a gain starts from y = 0, so it is written out: x keeps the folded gain and
  // y takes the gain negated by phase bit 15. Both negations then run side by side instead of one after the
  // other. From (I, Q) at angle 0 it gives I + Q and Q - I.
  always_comb begin
    if (cartesian1) begin
      x1 = in_phase + quadrature1;
      y1 = quadrature1 - in_phase;
    end else begin
      x1 = fold ? -gain1 : gain1;
      y1 = phase[15] ? gain1 : -gain1;
    end
  end

  assign z1 = 17'(z0[17] ? z0 + 18'(ATAN[0]) : z0 - 18'(ATAN[0]));

  // micro-rotations, each turning by -atan(2^-i) towards the remaining angle, which gives g exp(-j 2 pi phase);
  // the first stage holds the first micro-rotation, the last makes three and the others two, and the
  // remaining angle loses a bit with each
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int PER_STAGE = COUNT[stage];
    localparam int FIRST = FIRSTS[stage];
    localparam int ANGLE_IN = 18 - FIRST;
    localparam int ANGLE_OUT = ANGLE_IN - PER_STAGE;
    logic signed [WIDTH-1:0]     x_in;
    logic signed [WIDTH-1:0]     y_in;
    logic signed [ANGLE_IN-1:0]  z_in;
    logic signed [WIDTH-1:0]     xs [PER_STAGE + 1];
    logic signed [WIDTH-1:0]     ys [PER_STAGE + 1];
    logic signed [ANGLE_IN-1:0]  zs [PER_STAGE + 1];
    logic signed [WIDTH-1:0]     x;
    logic signed [WIDTH-1:0]     y;
    logic signed [ANGLE_OUT-1:0] z;

    if (stage == 0) begin : g_input
      assign x_in = x1;
      assign y_in = y1;
      assign z_in = z1;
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

  // weight, LSB 2^-13 as the rotator's, Q above I; the gain limit keeps every rotated value within 15 bits
  always_ff @(posedge clk) begin
    weight <= {g_stage[STAGES - 1].y, g_stage[STAGES - 1].x};
  end

endmodule
