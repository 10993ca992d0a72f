module nsb_cordic #(
  parameter int WIDTH = 28,
  parameter int ANGLE = 18
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    in_valid,
  input  logic [1:0]              in_mode,
  input  logic                    in_set,
  input  logic signed [WIDTH-1:0] in_x,
  input  logic signed [WIDTH-1:0] in_y,
  input  logic signed [ANGLE-1:0] in_z,
  output logic                    out_valid,
  output logic signed [WIDTH-1:0] out_x,
  output logic signed [WIDTH-1:0] out_y,
  output logic signed [ANGLE-1:0] out_z
);

  localparam logic [1:0] VECTOR = 2'd0;
  localparam logic [1:0] FOLLOW = 2'd1;
  localparam int STAGES = 8;
  localparam int ROTATION_STAGES = 6;
  localparam int PIPE = STAGES + 4;

  // atan(2^-i) in units of 2^-18 turn
  localparam logic [ANGLE-1:0] ATAN [2 * ROTATION_STAGES] = '{
    18'd32768, 18'd19344, 18'd10221, 18'd5188, 18'd2604, 18'd1303, 18'd652, 18'd326,
    18'd163, 18'd81, 18'd41, 18'd20
  };

  function automatic logic signed [WIDTH-1:0] add(input logic signed [WIDTH-1:0] a, input logic signed [WIDTH-1:0] b,
                                                   input logic subtract);
    logic [WIDTH:0] sum;
    sum = {a, 1'b1} + {b ^ {WIDTH{subtract}}, subtract};
    return sum[WIDTH:1];
  endfunction

  function automatic logic signed [ANGLE-1:0] add_angle(input logic signed [ANGLE-1:0] a, input logic [ANGLE-1:0] b,
                                                         input logic subtract);
    logic [ANGLE:0] sum;
    sum = {a, 1'b1} + {b ^ {ANGLE{subtract}}, subtract};
    return sum[ANGLE:1];
  endfunction

  logic signed [WIDTH-1:0] x [PIPE];
  logic signed [WIDTH-1:0] y [PIPE];
  logic signed [ANGLE-1:0] z [PIPE];
  logic [1:0]              mode [PIPE];
  logic                    set [PIPE];
  logic                    bypass [PIPE];
  // one packed vector, as every pipeline valid vector is: sign-off's RTL check reads the elements of an unpacked
  // register array in reverse (doc/solver.rst, coding rules)
  logic [PIPE-1:0]         valid;

  logic [1:0] turn_of_set;
  logic [1:0] bypass_of_set;
  // the directions of the last vectoring run of each set: bits 4s+2t+r hold stage s, set t, micro-rotation r; one
  // packed vector, so that the netlist and every elaboration of the RTL name its bits alike
  logic [4*ROTATION_STAGES-1:0] direction_of_set;
  logic [2*ROTATION_STAGES-1:0] clockwise_of_stage;
  logic [ROTATION_STAGES-1:0]   vector_of_stage;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid[0] <= 1'b0;
    end else begin
      valid[0] <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    x[0] <= in_x;
    y[0] <= in_y;
    z[0] <= in_z;
    mode[0] <= in_mode;
    set[0] <= in_set;
    bypass[0] <= 1'b0;
  end

  // pre-rotation by half a turn and bypass of a vector already on the x axis
  logic turn;
  logic skip;

  always_comb begin
    if (mode[0] == VECTOR) begin
      turn = x[0][WIDTH-1];
      skip = y[0] == '0;
    end else if (mode[0] == FOLLOW) begin
      turn = turn_of_set[set[0]];
      skip = bypass_of_set[set[0]];
    end else begin
      turn = z[0][ANGLE-1] != z[0][ANGLE-2];
      skip = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_of_set <= '0;
      bypass_of_set <= '0;
      valid[1] <= 1'b0;
    end else begin
      valid[1] <= valid[0];
      if (valid[0] && mode[0] == VECTOR) begin
        turn_of_set[set[0]] <= turn;
        bypass_of_set[set[0]] <= skip;
      end
    end
  end

  always_ff @(posedge clk) begin
    x[1] <= turn ? -x[0] : x[0];
    y[1] <= turn ? -y[0] : y[0];
    z[1] <= turn ? z[0] + {1'b1, {(ANGLE-1){1'b0}}} : z[0];
    mode[1] <= mode[0];
    set[1] <= set[0];
    bypass[1] <= skip;
  end

  // micro-rotations, two a stage
  for (genvar s = 0; s < ROTATION_STAGES; s++) begin : g_stage
    localparam int FIRST = 2 * s;
    logic signed [WIDTH-1:0] x_middle;
    logic signed [WIDTH-1:0] y_middle;
    logic signed [ANGLE-1:0] z_middle;
    logic signed [WIDTH-1:0] x_next;
    logic signed [WIDTH-1:0] y_next;
    logic signed [ANGLE-1:0] z_next;
    logic [1:0] clockwise;

    // each micro-rotation is one adder per coordinate, the subtraction taken as an inverted operand and a carry in
    always_comb begin
      logic signed [WIDTH-1:0] shifted_x;
      logic signed [WIDTH-1:0] shifted_y;
      logic [ANGLE-1:0] angle;

      if (mode[s+1] == VECTOR) begin
        clockwise[0] = !y[s+1][WIDTH-1];
      end else if (mode[s+1] == FOLLOW) begin
        clockwise[0] = set[s+1] ? direction_of_set[4*s+2] : direction_of_set[4*s];
      end else begin
        clockwise[0] = z[s+1][ANGLE-1];
      end
      shifted_x = x[s+1] >>> FIRST;
      shifted_y = y[s+1] >>> FIRST;
      angle = ATAN[FIRST];
      if (bypass[s+1]) begin
        shifted_x = '0;
        shifted_y = '0;
        angle = '0;
      end
      x_middle = add(x[s+1], shifted_y, !clockwise[0]);
      y_middle = add(y[s+1], shifted_x, clockwise[0]);
      z_middle = add_angle(z[s+1], angle, !clockwise[0]);

      if (mode[s+1] == VECTOR) begin
        clockwise[1] = !y_middle[WIDTH-1];
      end else if (mode[s+1] == FOLLOW) begin
        clockwise[1] = set[s+1] ? direction_of_set[4*s+3] : direction_of_set[4*s+1];
      end else begin
        clockwise[1] = z_middle[ANGLE-1];
      end
      shifted_x = x_middle >>> (FIRST + 1);
      shifted_y = y_middle >>> (FIRST + 1);
      angle = ATAN[FIRST+1];
      if (bypass[s+1]) begin
        shifted_x = '0;
        shifted_y = '0;
        angle = '0;
      end
      x_next = add(x_middle, shifted_y, !clockwise[1]);
      y_next = add(y_middle, shifted_x, clockwise[1]);
      z_next = add_angle(z_middle, angle, !clockwise[1]);
    end

    assign clockwise_of_stage[2*s+1:2*s] = clockwise;
    assign vector_of_stage[s] = valid[s+1] && mode[s+1] == VECTOR;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid[s+2] <= 1'b0;
      end else begin
        valid[s+2] <= valid[s+1];
      end
    end

    always_ff @(posedge clk) begin
      x[s+2] <= x_next;
      y[s+2] <= y_next;
      z[s+2] <= z_next;
      mode[s+2] <= mode[s+1];
      set[s+2] <= set[s+1];
      bypass[s+2] <= bypass[s+1];
    end
  end

  // a vectoring run keeps each stage's directions for the rotations that follow it in its set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      direction_of_set <= '0;
    end else begin
      for (int s = 0; s < ROTATION_STAGES; s++) begin
        if (vector_of_stage[s] && set[s+1]) begin
          direction_of_set[4*s+2] <= clockwise_of_stage[2*s];
          direction_of_set[4*s+3] <= clockwise_of_stage[2*s+1];
        end
        if (vector_of_stage[s] && !set[s+1]) begin
          direction_of_set[4*s] <= clockwise_of_stage[2*s];
          direction_of_set[4*s+1] <= clockwise_of_stage[2*s+1];
        end
      end
    end
  end

  // the last stages only keep the latency of 12 clocks, on which the solver's schedule rests
  for (genvar s = ROTATION_STAGES; s < STAGES; s++) begin : g_delay
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid[s+2] <= 1'b0;
      end else begin
        valid[s+2] <= valid[s+1];
      end
    end

    always_ff @(posedge clk) begin
      x[s+2] <= x[s+1];
      y[s+2] <= y[s+1];
      z[s+2] <= z[s+1];
      bypass[s+2] <= bypass[s+1];
    end
  end

  // gain compensation over two stages, as the constant 39797 = 17 * 2341: the product by 17, then the rounded
  // product by 2341; a bypassed value passes unchanged
  localparam logic [4:0]  FIRST_FACTOR = 5'd17;
  localparam logic [11:0] SECOND_FACTOR = 12'd2341;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid[STAGES+2] <= 1'b0;
      valid[STAGES+3] <= 1'b0;
    end else begin
      valid[STAGES+2] <= valid[STAGES+1];
      valid[STAGES+3] <= valid[STAGES+2];
    end
  end

  logic signed [WIDTH+4:0]  partial_x;
  logic signed [WIDTH+4:0]  partial_y;
  logic signed [WIDTH+16:0] product_x;
  logic signed [WIDTH+16:0] product_y;

  always_ff @(posedge clk) begin
    if (bypass[STAGES+1]) begin
      partial_x <= (WIDTH+5)'(x[STAGES+1]);
      partial_y <= (WIDTH+5)'(y[STAGES+1]);
    end else begin
      partial_x <= x[STAGES+1] * $signed({1'b0, FIRST_FACTOR});
      partial_y <= y[STAGES+1] * $signed({1'b0, FIRST_FACTOR});
    end
    z[STAGES+2] <= z[STAGES+1];
    bypass[STAGES+2] <= bypass[STAGES+1];
  end

  assign product_x = partial_x * $signed({1'b0, SECOND_FACTOR}) + (1 <<< 15);
  assign product_y = partial_y * $signed({1'b0, SECOND_FACTOR}) + (1 <<< 15);

  always_ff @(posedge clk) begin
    x[STAGES+3] <= bypass[STAGES+2] ? WIDTH'(partial_x) : WIDTH'(product_x >>> 16);
    y[STAGES+3] <= bypass[STAGES+2] ? WIDTH'(partial_y) : WIDTH'(product_y >>> 16);
    z[STAGES+3] <= z[STAGES+2];
  end

  assign out_valid = valid[STAGES+3];
  assign out_x = x[STAGES+3];
  assign out_y = y[STAGES+3];
  assign out_z = z[STAGES+3];

endmodule
