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
  output logic [17:0]         out_frequency,
  output logic [LANES*17-1:0] out_gain,
  output logic [LANES*32-1:0] out_delay
);

  localparam int WORDS = 4 * LANES;

  // largest scaled gain whose rotation stays within the rotator's 18 bits
  localparam int GAIN_LIMIT = 79580;

  // generator position, on the weight path's gated clock
  logic [7:0]  bin;
  logic        pass;
  logic        segment_start;

  assign segment_start = (bin[3:0] == 4'd0);

  // fetch of the next segment's words into the next-segment registers
  logic        fetching;
  logic [3:0]  fetch_word;
  logic [3:0]  fetch_segment;
  logic        next_ready;
  logic [16:0] next_carrier;
  logic [63:0] next_words [WORDS];
  logic        consumed;
  logic        first_start;
  logic        start;
  logic [3:0]  start_segment;

  assign consumed = enable & ~restart & segment_start & pass;
  assign first_start = ~bank_in_use & bank_ready & ~fetching;
  assign start = restart | consumed | first_start;
  assign start_segment = consumed ? bin[7:4] + 4'd1 : 4'd0;
  assign wrap = start & (start_segment == 4'd0);
  assign waiting = segment_start & ~next_ready;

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

  always_ff @(posedge clk_core) begin
    if (wrap) begin
      next_carrier <= carrier_bin;
    end
  end

  // the sixteen words arrive in order and shift down, so a fetch ends with word w in next_words[w]
  logic next_clk;

  nsb_clock_gate u_next_gate (
    .clk      (clk_core),
    .enable   (fetch_tags[2].valid),
    .scan_en  (scan_en),
    .gclk     (next_clk)
  );

  always_ff @(posedge next_clk) begin
    for (int w = 0; w < WORDS - 1; w++) begin
      next_words[w] <= next_words[w + 1];
    end
    next_words[WORDS - 1] <= bank_data;
  end

  // forward differences, each engine holds elements j and j + 4 and takes them in turn
  typedef struct packed {
    logic signed [31:0] gain;
    logic signed [26:0] gain_first;
    logic signed [21:0] gain_second;
    logic [36:0]        delay;
    logic signed [18:0] delay_first;
    logic signed [13:0] delay_second;
  } state_t;

  logic [16:0] carrier_frame;

  always_ff @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin <= '0;
      pass <= 1'b0;
      out_valid <= 1'b0;
    end else if (restart) begin
      bin <= '0;
      pass <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      pass <= ~pass;
      if (pass) begin
        bin <= bin + 8'd1;
      end
      out_valid <= 1'b1;
    end
  end

  always_ff @(posedge weight_clk) begin
    if (bin == 8'd0) begin
      carrier_frame <= next_carrier;
      out_frequency <= {1'b0, next_carrier};
    end else begin
      out_frequency <= {1'b0, carrier_frame} + 18'(bin);
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_engine
    state_t current;
    state_t other;
    state_t source;
    state_t advanced;
    logic [63:0] gain_word;
    logic [63:0] delay_word;
    logic signed [32:0] gain_rounded;

    assign gain_word = pass ? next_words[2 * (j + LANES)] : next_words[2 * j];
    assign delay_word = pass ? next_words[2 * (j + LANES) + 1] : next_words[2 * j + 1];

    always_comb begin
      if (segment_start) begin
        source.gain = {5'd0, gain_word[16:0], 10'd0};
        source.gain_first = 27'(signed'(gain_word[41:17]));
        source.gain_second = gain_word[63:42];
        source.delay = {delay_word[31:0], 5'd0};
        source.delay_first = 19'(signed'(delay_word[49:32]));
        source.delay_second = delay_word[63:50];
      end else begin
        source = current;
      end
      advanced.gain = source.gain + 32'(source.gain_first);
      advanced.gain_first = source.gain_first + 27'(source.gain_second);
      advanced.gain_second = source.gain_second;
      advanced.delay = source.delay + 37'(source.delay_first);
      advanced.delay_first = source.delay_first + 19'(source.delay_second);
      advanced.delay_second = source.delay_second;
    end

    assign gain_rounded = (33'(source.gain) + 33'sd512) >>> 10;

    always_ff @(posedge weight_clk) begin
      current <= other;
      other <= advanced;
      out_delay[32*j +: 32] <= source.delay[36:5];
      if (gain_rounded < 0) begin
        out_gain[17*j +: 17] <= '0;
      end else if (gain_rounded > 33'(GAIN_LIMIT)) begin
        out_gain[17*j +: 17] <= 17'(GAIN_LIMIT);
      end else begin
        out_gain[17*j +: 17] <= gain_rounded[16:0];
      end
    end
  end

endmodule
