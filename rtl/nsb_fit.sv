module nsb_fit (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pilot_done,

  output logic        store_read,
  output logic [7:0]  store_address,
  input  logic [31:0] store_data,
  output logic [3:0]  period_index,
  input  logic [20:0] period,

  output logic        busy,
  output logic        write,
  output logic [7:0]  write_address,
  output logic [63:0] write_data,
  output logic        overrun
);

  localparam int LAST_PHASE = 35;
  localparam int DRAIN = 9;
  localparam logic [16:0] GAIN_SCALE = 17'd39797;

  logic fit_clk;

  nsb_clock_gate u_fit_gate (
    .clk      (clk_core),
    .enable   (busy | pilot_done || !rst_n),
    .scan_en  (scan_en),
    .gclk     (fit_clk)
  );

`ifndef SYNTHESIS
  // the gate is shut while the fitter is idle out of reset, and open during reset; the sampled reset in the first
  // check leaves out the clock whose edge releases the reset, where the gate was still open for the reset
  gate_shut_fit : assert property (@(posedge clk_core) disable iff (!rst_n) rst_n && !(busy | pilot_done) |-> !u_fit_gate.enable);
  gate_reset_fit : assert property (@(posedge clk_core) !rst_n |-> u_fit_gate.enable);
`endif

  // slots: 36 per element, 32 reads of (pilot, quantity) then 4 for the last two segments. Each pilot's delay
  // is read before its gain, so that a segment's gain word can take bit 4 of its delay word's exponent.
  logic       slot_valid;
  logic [2:0] element;
  logic [5:0] phase;
  logic [3:0] drain;

  always_ff @(posedge fit_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      overrun <= 1'b0;
      slot_valid <= 1'b0;
      element <= '0;
      phase <= '0;
      drain <= '0;
    end else if (pilot_done) begin
      busy <= 1'b1;
      slot_valid <= 1'b1;
      element <= '0;
      phase <= '0;
      drain <= '0;
      if (busy) begin
        overrun <= 1'b1;
      end
    end else if (slot_valid) begin
      if (phase == 6'(LAST_PHASE)) begin
        phase <= '0;
        element <= element + 3'd1;
        if (element == 3'd7) begin
          slot_valid <= 1'b0;
        end
      end else begin
        phase <= phase + 6'd1;
      end
    end else if (busy) begin
      drain <= drain + 4'd1;
      if (drain == 4'(DRAIN - 1)) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (busy) begin
      assert (32'(element) * 36 + 32'(phase) + 32'(drain) < 512);
    end
  end

  assign store_read = slot_valid & ~phase[5];
  assign store_address = {phase[4:1], element, ~phase[0]};

  // tags beside the store's address register, macro and read register
  typedef struct packed {
    logic       valid;
    logic [2:0] element;
    logic [5:0] phase;
  } tag_t;

  tag_t tag1;
  tag_t tag2;
  tag_t tag3;
  tag_t a2_tag;

  always_ff @(posedge fit_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1 <= '0;
      tag2 <= '0;
      tag3 <= '0;
      a2_tag <= '0;
    end else if (pilot_done) begin
      tag1 <= '0;
      tag2 <= '0;
      tag3 <= '0;
      a2_tag <= '0;
    end else begin
      tag1 <= '{slot_valid, element, phase};
      tag2 <= tag1;
      tag3 <= tag2;
      a2_tag <= tag3;
    end
  end

  // a2: gain scaled by the rotation's gain, delay difference to the unwrapped lower neighbour, from the
  // store's read register
  logic [16:0] gain_values [3];
  logic [17:0] gain_steps [3];
  logic [31:0] delay_values [3];
  logic [31:0] delay_steps [3];
  logic [3:0]  small_gains;
  logic [7:0]  real_values [3];
  logic [8:0]  real_steps [3];
  logic [7:0]  imaginary_values [3];
  logic [8:0]  imaginary_steps [3];

  logic [32:0] scaled_product;
  logic [16:0] a2_gain;
  logic [31:0] a2_difference;
  logic [31:0] a2_delay;
  logic [20:0] a2_period;
  logic        a2_small_gain;
  logic [7:0]  a2_real;
  logic [7:0]  a2_imaginary;

  assign period_index = tag3.phase[4:1];
  assign scaled_product = store_data[15:0] * GAIN_SCALE + 33'd16384;

  always_ff @(posedge fit_clk) begin
    a2_gain <= scaled_product[31:15];
    a2_difference <= delay_values[0] - store_data;
    a2_delay <= store_data;
    a2_period <= period;
    a2_small_gain <= (store_data[15:10] == 6'd0);
    a2_real <= store_data[23:16];
    a2_imaginary <= store_data[31:24];
  end

  // a3: unwrap and push into the windows of the latest three values and steps. I and Q stay in their LSB of
  // 2^-12 there and are scaled to the gain's 2^-16 where they are read.
  logic        a2_arrival;
  logic        a2_delay_read;
  logic        a2_first_pilot;
  logic signed [33:0] twice_difference;
  logic signed [33:0] period_wide;
  logic        branch_up;
  logic        branch_down;
  logic [31:0] branch_offset;
  logic [31:0] unwrapped;
  logic [31:0] unwrapped_step;

  assign a2_arrival = a2_tag.valid & ~a2_tag.phase[5];
  assign a2_delay_read = ~a2_tag.phase[0];
  assign a2_first_pilot = (a2_tag.phase[4:1] == 4'd0);
  assign twice_difference = {a2_difference[31], a2_difference, 1'b0};
  assign period_wide = 34'(a2_period);
  assign branch_up = ~a2_first_pilot & (twice_difference >= period_wide);
  assign branch_down = ~a2_first_pilot & (twice_difference < -period_wide);
  assign branch_offset = branch_up ? 32'(a2_period) : (branch_down ? -32'(a2_period) : 32'd0);
  assign unwrapped = a2_delay + branch_offset;
  assign unwrapped_step = branch_offset - a2_difference;

  // the windows of each kind on a gate of their own, since each loads in fewer than half of the fit's clocks
  logic gain_window_load;
  logic delay_window_load;
  logic gain_window_clk;
  logic delay_window_clk;

  assign gain_window_load = a2_arrival & ~a2_delay_read;
  assign delay_window_load = a2_arrival & a2_delay_read;

  nsb_clock_gate u_gain_window_gate (
    .clk      (clk_core),
    .enable   (gain_window_load),
    .scan_en  (scan_en),
    .gclk     (gain_window_clk)
  );

  nsb_clock_gate u_delay_window_gate (
    .clk      (clk_core),
    .enable   (delay_window_load),
    .scan_en  (scan_en),
    .gclk     (delay_window_clk)
  );

  gate_open_gain_window : assert property (@(posedge clk_core) disable iff (!rst_n)
                                           a2_arrival && !a2_delay_read |-> u_gain_window_gate.enable);
  gate_open_delay_window : assert property (@(posedge clk_core) disable iff (!rst_n)
                                            a2_arrival && a2_delay_read |-> u_delay_window_gate.enable);

  always_ff @(posedge gain_window_clk) begin
    if (a2_arrival && !a2_delay_read) begin
      gain_values[0] <= a2_gain;
      gain_values[1] <= gain_values[0];
      gain_values[2] <= gain_values[1];
      gain_steps[0] <= {1'b0, a2_gain} - {1'b0, gain_values[0]};
      gain_steps[1] <= gain_steps[0];
      gain_steps[2] <= gain_steps[1];
      small_gains <= {small_gains[2:0], a2_small_gain};
      real_values[0] <= a2_real;
      real_values[1] <= real_values[0];
      real_values[2] <= real_values[1];
      real_steps[0] <= {a2_real[7], a2_real} - {real_values[0][7], real_values[0]};
      real_steps[1] <= real_steps[0];
      real_steps[2] <= real_steps[1];
      imaginary_values[0] <= a2_imaginary;
      imaginary_values[1] <= imaginary_values[0];
      imaginary_values[2] <= imaginary_values[1];
      imaginary_steps[0] <= {a2_imaginary[7], a2_imaginary} - {imaginary_values[0][7], imaginary_values[0]};
      imaginary_steps[1] <= imaginary_steps[0];
      imaginary_steps[2] <= imaginary_steps[1];
    end
  end

  always_ff @(posedge delay_window_clk) begin
    if (a2_arrival && a2_delay_read) begin
      delay_values[0] <= unwrapped;
      delay_values[1] <= delay_values[0];
      delay_values[2] <= delay_values[1];
      delay_steps[0] <= unwrapped_step;
      delay_steps[1] <= delay_steps[0];
      delay_steps[2] <= delay_steps[1];
    end
  end

  // word requests: a segment once its pilot two above is in, the last two after pilot 15
  typedef enum logic [1:0] {
    FIRST_SEGMENT,
    INNER_SEGMENT,
    SEGMENT_14,
    SEGMENT_15
  } mode_t;

  typedef struct packed {
    logic       valid;
    logic       quantity;
    logic [2:0] element;
    logic [3:0] segment;
    mode_t      mode;
  } word_tag_t;

  word_tag_t a3_tag;
  word_tag_t a4_tag;
  word_tag_t w1_tag;
  word_tag_t w2_tag;
  logic [3:0] a2_pilot;

  assign a2_pilot = a2_tag.phase[4:1];

  // A request waits a clock in a4_tag, so that the delay word of a segment is formed after the gain of its
  // highest pilot has arrived: whether the segment is fitted on I and Q, and its Q, come with that gain.
  always_ff @(posedge fit_clk or negedge rst_n) begin
    if (!rst_n) begin
      a3_tag <= '0;
      a4_tag <= '0;
    end else if (pilot_done) begin
      a3_tag <= '0;
      a4_tag <= '0;
    end else begin
      a3_tag.valid <= a2_tag.valid & (a2_tag.phase[5] | (a2_pilot >= 4'd2));
      a3_tag.quantity <= ~a2_tag.phase[0];
      a3_tag.element <= a2_tag.element;
      if (a2_tag.phase[5]) begin
        a3_tag.segment <= a2_tag.phase[1] ? 4'd15 : 4'd14;
        a3_tag.mode <= a2_tag.phase[1] ? SEGMENT_15 : SEGMENT_14;
      end else begin
        a3_tag.segment <= a2_pilot - 4'd2;
        a3_tag.mode <= (a2_pilot == 4'd2) ? FIRST_SEGMENT : INNER_SEGMENT;
      end
      a4_tag <= a3_tag;
    end
  end

  // segment on I and Q, when every pilot it is fitted on has a small gain
  logic cartesian;

  assign cartesian = small_gains[0] & small_gains[1] & (small_gains[2] | (a4_tag.mode == SEGMENT_15))
                     & (small_gains[3] | (a4_tag.mode != INNER_SEGMENT));

  // w1: slope a and curvature c of the segment y[s] + a t + (c / 4) t (t - 1)
  logic signed [31:0] step0;
  logic signed [31:0] step1;
  logic signed [31:0] step2;
  logic [31:0] value0;
  logic [31:0] value1;
  logic [31:0] value2;
  logic [31:0] value;
  logic signed [31:0] slope;
  logic signed [33:0] curvature;
  logic signed [31:0] w1_slope;
  logic signed [33:0] w1_curvature;
  logic [31:0] w1_value;
  logic        w1_cartesian;

  always_comb begin
    case ({a4_tag.quantity, cartesian})
      2'b11: begin
        step0 = 32'(signed'({imaginary_steps[2], 4'd0}));
        step1 = 32'(signed'({imaginary_steps[1], 4'd0}));
        step2 = 32'(signed'({imaginary_steps[0], 4'd0}));
        value0 = 32'(signed'({imaginary_values[2], 4'd0}));
        value1 = 32'(signed'({imaginary_values[1], 4'd0}));
        value2 = 32'(signed'({imaginary_values[0], 4'd0}));
      end
      2'b10: begin
        step0 = delay_steps[2];
        step1 = delay_steps[1];
        step2 = delay_steps[0];
        value0 = delay_values[2];
        value1 = delay_values[1];
        value2 = delay_values[0];
      end
      2'b01: begin
        step0 = 32'(signed'({real_steps[2], 4'd0}));
        step1 = 32'(signed'({real_steps[1], 4'd0}));
        step2 = 32'(signed'({real_steps[0], 4'd0}));
        value0 = 32'(signed'({real_values[2], 4'd0}));
        value1 = 32'(signed'({real_values[1], 4'd0}));
        value2 = 32'(signed'({real_values[0], 4'd0}));
      end
      default: begin
        step0 = 32'(signed'(gain_steps[2]));
        step1 = 32'(signed'(gain_steps[1]));
        step2 = 32'(signed'(gain_steps[0]));
        value0 = 32'(gain_values[2]);
        value1 = 32'(gain_values[1]);
        value2 = 32'(gain_values[0]);
      end
    endcase
    case (a4_tag.mode)
      FIRST_SEGMENT: begin
        slope = step1;
        curvature = (34'(step2) - 34'(step1)) <<< 1;
        value = value0;
      end
      INNER_SEGMENT: begin
        slope = step1;
        curvature = 34'(step2) - 34'(step0);
        value = value0;
      end
      SEGMENT_14: begin
        slope = step2;
        curvature = (34'(step2) - 34'(step1)) <<< 1;
        value = value1;
      end
      default: begin
        slope = step2;
        curvature = '0;
        value = value2;
      end
    endcase
  end

  always_ff @(posedge fit_clk or negedge rst_n) begin
    if (!rst_n) begin
      w1_tag <= '0;
    end else if (pilot_done) begin
      w1_tag <= '0;
    end else begin
      w1_tag <= a4_tag;
    end
  end

  always_ff @(posedge fit_clk) begin
    w1_slope <= slope;
    w1_curvature <= curvature;
    w1_value <= value;
    w1_cartesian <= cartesian;
  end

  // w2: first and second differences with 3 fraction bits. The gain's are saturated to their fields, and the
  // delay's are both shifted right by the least exponent that fits each into its own.
  function automatic logic [31:0] clip(input logic signed [31:0] x, input int bits);
    logic signed [31:0] high;
    logic signed [31:0] low;
    high = (32'sd1 <<< (bits - 1)) - 32'sd1;
    low = -(32'sd1 <<< (bits - 1));
    if (x > high) begin
      return high;
    end
    if (x < low) begin
      return low;
    end
    return x;
  endfunction

  function automatic logic fits(input logic signed [31:0] x, input int bits);
    logic signed [31:0] top;
    top = x >>> (bits - 1);
    return (top == 32'sd0) || (top == -32'sd1);
  endfunction

  logic signed [38:0] first_exact;
  logic signed [31:0] first_rounded;
  logic signed [31:0] second_rounded;
  logic [4:0]  shift;
  logic [17:0] w2_first;
  logic [14:0] w2_second;
  logic [31:0] w2_value;
  logic [4:0]  w2_shift;
  logic        w2_cartesian;
  logic        shift_high;

  assign first_exact = (39'(w1_slope) <<< 6) - 39'sd15 * 39'(w1_curvature);
  assign first_rounded = 32'((first_exact + 39'sd64) >>> 7);
  assign second_rounded = 32'((35'(w1_curvature) + 35'sd32) >>> 6);

  // 17 needs a period register under 8, which no carrier gives
  always_comb begin
    shift = 5'd17;
    for (int n = 16; n >= 0; n--) begin
      if (fits(first_rounded, 16 + n) && fits(second_rounded, 12 + n)) begin
        shift = 5'(n);
      end
    end
  end

  always_ff @(posedge fit_clk or negedge rst_n) begin
    if (!rst_n) begin
      w2_tag <= '0;
    end else if (pilot_done) begin
      w2_tag <= '0;
    end else begin
      w2_tag <= w1_tag;
    end
  end

  // the gain word follows its segment's delay word by one clock and takes bit 4 of its exponent from shift_high
  always_ff @(posedge fit_clk) begin
    w2_value <= w1_value;
    w2_shift <= shift;
    w2_cartesian <= w1_cartesian;
    shift_high <= w2_shift[4];
    if (w1_tag.quantity) begin
      w2_first <= 18'(first_rounded >>> shift);
      w2_second <= 15'(second_rounded >>> shift);
    end else begin
      w2_first <= 18'(clip(first_rounded, 18));
      w2_second <= 15'(clip(second_rounded, 15));
    end
  end

  // the bank's input register takes the packed word
  assign write = w2_tag.valid;
  assign write_address = {w2_tag.segment, w2_tag.element, w2_tag.quantity};
  assign write_data = w2_tag.quantity ? {w2_shift[3:0], w2_second[11:0], w2_first[15:0], w2_value}
                                      : {12'd0, w2_cartesian, shift_high, w2_second, w2_first, w2_value[16:0]};

endmodule
