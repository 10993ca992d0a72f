module nsb_interp #(
  parameter int LANES = 4
) (
  input  logic                clk_core,
  input  logic                weight_clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                enable,
  input  logic                restart,
  input  logic [16:0]         carrier_bin,

  input  logic                bank_ready,
  input  logic                bank_in_use,
  output logic                bank_read,
  output logic [7:0]          bank_address,
  input  logic [63:0]         bank_data,
  output logic                wrap,

  output logic                waiting,
  output logic                out_valid,
  output logic [16:0]         out_frequency,
  output logic [LANES-1:0]    out_cartesian,
  output logic [LANES*15-1:0] out_gain,
  output logic [LANES*32-1:0] out_delay
);

  localparam int ELEMENTS = 2 * LANES;
  localparam int WORDS = 2 * ELEMENTS;

  // largest scaled gain, in the rotator's LSB of 2^-13, whose rotation stays within the rotator's 15 bits;
  // I is limited to it in either sign
  localparam int GAIN_LIMIT = 9947;

  // generator position of the state that the engines put out, as the bins that remain in the frame
  // (255 - bin), on the weight path's gated clock; the state of the element's next bin is loaded from the
  // words when that bin starts a segment
  logic [7:0]  remaining;
  logic        pass;
  logic        load;

  assign load = (remaining[3:0] == 4'd0);

  // fetch of the next segment's words into the next-segment registers
  logic        fetching;
  logic [3:0]  fetch_word;
  logic [3:0]  fetch_segment;
  logic        next_ready;
  logic [16:0] next_carrier;
  logic [51:0] gain_words [ELEMENTS];
  logic [63:0] delay_words [ELEMENTS];
  logic        consumed;
  logic        first_start;
  logic        start;
  logic [3:0]  start_segment;

  assign consumed = enable & ~restart & load & pass;
  assign first_start = ~bank_in_use & bank_ready & ~fetching;
  assign start = restart | consumed | first_start;
  assign start_segment = consumed ? ~remaining[7:4] + 4'd2 : 4'd0;
  assign wrap = start & (start_segment == 4'd0);
  assign waiting = load & ~next_ready;

  assign bank_read = fetching;
  assign bank_address = {fetch_segment, fetch_word};

  typedef struct packed {
    logic       valid;
    logic [3:0] word;
  } fetch_tag_t;

  fetch_tag_t fetch_tags [3];

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      fetching <= 1'b0;
      fetch_word <= '0;
      fetch_segment <= '0;
      next_ready <= 1'b0;
      fetch_tags[0] <= '0;
      fetch_tags[1] <= '0;
      fetch_tags[2] <= '0;
    end else begin
      if (start) begin
        fetching <= 1'b1;
        fetch_word <= '0;
        fetch_segment <= start_segment;
        next_ready <= 1'b0;
      end else begin
        if (fetching) begin
          fetch_word <= fetch_word + 4'd1;
          if (fetch_word == 4'(WORDS - 1)) begin
            fetching <= 1'b0;
          end
        end
        if (fetch_tags[2].valid && fetch_tags[2].word == 4'(WORDS - 1)) begin
          next_ready <= 1'b1;
        end
      end
      if (start) begin
        fetch_tags[0] <= '0;
        fetch_tags[1] <= '0;
        fetch_tags[2] <= '0;
      end else begin
        fetch_tags[0] <= '{fetching, fetch_word};
        fetch_tags[1] <= fetch_tags[0];
        fetch_tags[2] <= fetch_tags[1];
      end
    end
  end

  // carrier of the next frame
  logic carrier_gate_enable;
  logic carrier_clk;

  assign carrier_gate_enable = wrap;

  nsb_clock_gate u_carrier_gate (
    .clk      (clk_core),
    .enable   (carrier_gate_enable),
    .scan_en  (scan_en),
    .gclk     (carrier_clk)
  );

  gate_open_carrier : assert property (@(posedge clk_core) disable iff (!rst_n) wrap |-> carrier_gate_enable);

  always_ff @(posedge carrier_clk) begin
    if (wrap) begin
      next_carrier <= carrier_bin;
    end
  end

  // the words arrive in order, gain and delay in turn, and each kind shifts down its own registers, so a
  // fetch ends with the words of element e in gain_words[e] and delay_words[e]; a gain word has 52 bits and
  // a delay word 64
  logic gain_clk;
  logic delay_clk;

  nsb_clock_gate u_gain_gate (
    .clk      (clk_core),
    .enable   (fetch_tags[2].valid & ~fetch_tags[2].word[0]),
    .scan_en  (scan_en),
    .gclk     (gain_clk)
  );

  nsb_clock_gate u_delay_gate (
    .clk      (clk_core),
    .enable   (fetch_tags[2].valid & fetch_tags[2].word[0]),
    .scan_en  (scan_en),
    .gclk     (delay_clk)
  );

  always_ff @(posedge gain_clk) begin
    for (int e = 0; e < ELEMENTS - 1; e++) begin
      gain_words[e] <= gain_words[e + 1];
    end
    gain_words[ELEMENTS - 1] <= bank_data[51:0];
  end

  always_ff @(posedge delay_clk) begin
    for (int e = 0; e < ELEMENTS - 1; e++) begin
      delay_words[e] <= delay_words[e + 1];
    end
    delay_words[ELEMENTS - 1] <= bank_data;
  end

  // forward differences, each engine holds elements j and j + 4 and serves them in turn
  typedef struct packed {
    logic               cartesian;
    logic signed [24:0] gain;
    logic signed [19:0] gain_first;
    logic signed [14:0] gain_second;
    logic [34:0]        delay;
    logic signed [16:0] delay_first;
    logic signed [11:0] delay_second;
    logic [4:0]         delay_shift;
  } state_t;

  // a restart goes back to bin 255, whose two passes only load the states of bin 0; bin 255 is the zero
  // count, so that the position is right even where the gated clock gives the reset no edge
  always_ff @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      pass <= 1'b0;
      out_valid <= 1'b0;
    end else if (restart) begin
      remaining <= '0;
      pass <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      pass <= ~pass;
      if (pass) begin
        remaining <= remaining - 8'd1;
      end
      if (pass && remaining == 8'd0) begin
        out_valid <= 1'b1;
      end
    end
  end

  // each element's state is written once a bin, in its own pass, on that pass's gate. Elements 0 to 3 take
  // pass 0 and elements 4 to 7 pass 1, and both gates open only in clocks in which the weight gate opens.
  logic low_update;
  logic high_update;
  logic low_gate_enable;
  logic high_gate_enable;
  logic low_clk;
  logic high_clk;

  assign low_update = enable & ~pass;
  assign high_update = enable & pass;
  assign low_gate_enable = low_update;
  assign high_gate_enable = high_update;

  nsb_clock_gate u_low_gate (
    .clk      (clk_core),
    .enable   (low_gate_enable),
    .scan_en  (scan_en),
    .gclk     (low_clk)
  );

  gate_open_low : assert property (@(posedge clk_core) disable iff (!rst_n) low_update |-> low_gate_enable);

  nsb_clock_gate u_high_gate (
    .clk      (clk_core),
    .enable   (high_gate_enable),
    .scan_en  (scan_en),
    .gclk     (high_clk)
  );

  gate_open_high : assert property (@(posedge clk_core) disable iff (!rst_n) high_update |-> high_gate_enable);

  always_ff @(posedge high_clk) begin
    if (high_update) begin
      if (remaining == 8'd0) begin
        out_frequency <= next_carrier;
      end else begin
        out_frequency <= out_frequency + 17'd1;
      end
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_engine
    state_t state_low;
    state_t state_high;
    state_t current;
    state_t next;
    state_t loaded;
    state_t advanced;
    logic [51:0] gain_word;
    logic [63:0] delay_word;
    logic signed [25:0] gain_rounded;

    assign gain_word = pass ? gain_words[j + LANES] : gain_words[j];
    assign delay_word = pass ? delay_words[j + LANES] : delay_words[j];

    // I and Q in place of gain and delay, I signed
    assign loaded.cartesian = gain_word[51];
    assign loaded.gain = {{5{gain_word[51] & gain_word[16]}}, gain_word[16:0], 3'd0};
    assign loaded.gain_first = 20'(signed'(gain_word[34:17]));
    assign loaded.gain_second = gain_word[49:35];
    assign loaded.delay = {delay_word[31:0], 3'd0};
    assign loaded.delay_first = 17'(signed'(delay_word[47:32]));
    assign loaded.delay_second = delay_word[59:48];
    assign loaded.delay_shift = {gain_word[50], delay_word[63:60]};

    // state of the pass's element, put out and advanced in place
    assign current = pass ? state_high : state_low;

    assign advanced.cartesian = current.cartesian;
    assign advanced.gain = current.gain + 25'(current.gain_first);
    assign advanced.gain_first = current.gain_first + 20'(current.gain_second);
    assign advanced.gain_second = current.gain_second;
    assign advanced.delay = current.delay + (35'(current.delay_first) << current.delay_shift);
    assign advanced.delay_first = current.delay_first + 17'(current.delay_second);
    assign advanced.delay_second = current.delay_second;
    assign advanced.delay_shift = current.delay_shift;

    assign next = load ? loaded : advanced;

    // The gates alone hold the states: they open only in the clocks of their own pass, so the states need no
    // hold multiplexers. An ungated copy of each, in simulation alone, checks that in every clock.
    always_ff @(posedge low_clk) begin
      state_low <= next;
    end

    always_ff @(posedge high_clk) begin
      state_high <= next;
    end

`ifndef SYNTHESIS
    state_t reference_low;
    state_t reference_high;
    logic   reference_low_valid;
    logic   reference_high_valid;

    // The copies are compared only once a reset has acted, since a simulation from a random start can hold
    // random valid flags with the reset input high before the first reset arrives.
    logic   reset_seen = 1'b0;

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        reset_seen <= 1'b1;
        reference_low_valid <= 1'b0;
        reference_high_valid <= 1'b0;
      end else begin
        if (low_update) begin
          reference_low_valid <= 1'b1;
        end
        if (high_update) begin
          reference_high_valid <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk_core) begin
      if (low_update) begin
        reference_low <= next;
      end
      if (high_update) begin
        reference_high <= next;
      end
    end

    gate_holds_low : assert property (@(posedge clk_core) disable iff (!rst_n || !reset_seen)
                                       reference_low_valid |-> state_low == reference_low);
    gate_holds_high : assert property (@(posedge clk_core) disable iff (!rst_n || !reset_seen)
                                        reference_high_valid |-> state_high == reference_high);
`endif

    // The phase unit registers these outputs. It rounds Q from the delay's integer part, since the fraction
    // bits below that cannot carry into Q, so the delay bus serves both.
    assign gain_rounded = (26'(current.gain) + 26'sd32) >>> 6;
    assign out_cartesian[j] = current.cartesian;
    assign out_delay[32*j +: 32] = current.delay[34:3];

    always_comb begin
      if (current.cartesian && gain_rounded < -26'(GAIN_LIMIT)) begin
        out_gain[15*j +: 15] = -15'(GAIN_LIMIT);
      end else if (!current.cartesian && gain_rounded < 0) begin
        out_gain[15*j +: 15] = '0;
      end else if (gain_rounded > 26'(GAIN_LIMIT)) begin
        out_gain[15*j +: 15] = 15'(GAIN_LIMIT);
      end else begin
        out_gain[15*j +: 15] = gain_rounded[14:0];
      end
    end
  end

endmodule
