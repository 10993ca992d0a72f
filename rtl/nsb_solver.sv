module nsb_solver (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         reset_port_n,
  input  logic         scan_en,

  input  logic         sof_pulse,
  input  logic         frame_parity,
  input  logic         frame_ready,

  input  logic [15:0]  forget,
  input  logic [15:0]  load_init,
  input  logic [15:0]  load_step,
  input  logic [16:0]  carrier_bin,
  output logic [4:0]   look_index,
  input  logic [31:0]  look_delay,
  input  logic         reinit_pending,
  output logic         slot_start,
  input  logic         carrier_changed,
  input  logic         look_changed,
  input  logic         hold,

  output logic         snap_rd_req,
  output logic         snap_rd_slot,
  output logic [3:0]   snap_rd_pilot,
  output logic [2:0]   snap_rd_word,
  input  logic         snap_rd_grant,
  input  logic         snap_rd_valid,
  input  logic [31:0]  snap_rd_data,

  output logic         pilot_wr_valid,
  output logic [8:0]   pilot_wr_addr,
  output logic [127:0] pilot_wr_data,
  output logic         pilot_done,

  output logic [15:0]  solve_count,
  output logic [10:0]  solve_clocks,
  output logic         solved,
  output logic         init_done
);

  // schedule of a solve, in clocks after the slot_start clock minus one
  localparam int SOLVE_CLOCKS = 988;
  localparam int SRAM_LATENCY = 3;
  localparam int SCALE_LATENCY = 4;
  localparam int CORDIC_LATENCY = 12;
  localparam int QR_START = 24;
  localparam int COLUMN = 29;
  localparam int FORWARD_START = 490;
  localparam int CONVERT_START = FORWARD_START + 416;
  localparam int PERIOD_START = 505;
  localparam int LAST_STEP = SOLVE_CLOCKS - 1;
  localparam int INIT_BLOCK = 42;
  localparam int INIT_LAST = 8 * INIT_BLOCK;
  localparam int REINIT_WAIT = LAST_STEP - INIT_LAST;
  localparam int STEER_FIRST = 2;
  localparam int COPY_LAST = 33;
  localparam int CLEAR_START = 40;

  localparam int W = 28;

  // a term is at most 2 * 2^13 * 2^23 * 2^9 = 2^46 and a row has at most seven, so with the start of at most
  // 2^38 a row's sum stays below 2^49
  localparam int ACCUMULATOR = 50;
  localparam int FRACTION = 2;

  // cordic tags
  localparam logic [2:0] TAG_MAGNITUDE = 3'd0;
  localparam logic [2:0] TAG_ROW = 3'd1;
  localparam logic [2:0] TAG_DIAGONAL = 3'd2;
  localparam logic [2:0] TAG_REAL = 3'd3;
  localparam logic [2:0] TAG_IMAGINARY = 3'd4;
  localparam logic [2:0] TAG_STEER = 3'd5;
  localparam logic [2:0] TAG_CONVERT = 3'd6;
  localparam logic [2:0] TAG_NONE = 3'd7;

  // multiplier operations
  localparam logic [2:0] OP_INIT = 3'd0;
  localparam logic [2:0] OP_MAC = 3'd1;
  localparam logic [2:0] OP_SCALE = 3'd2;
  localparam logic [2:0] OP_NORM = 3'd3;
  localparam logic [2:0] OP_GAIN = 3'd4;
  localparam logic [2:0] OP_DELAY = 3'd5;
  localparam logic [2:0] OP_FORGET = 3'd6;
  localparam logic [2:0] OP_PHASE = 3'd7;

  // divider uses
  localparam logic [1:0] DIVIDE_RECIPROCAL = 2'd0;
  localparam logic [1:0] DIVIDE_PERIOD = 2'd1;
  localparam logic [1:0] DIVIDE_NORM = 2'd2;

  function automatic logic [4:0] length_of(input logic [22:0] value);
    logic [4:0] length;
    length = '0;
    for (int i = 0; i < 23; i++) begin
      if (value[i]) begin
        length = 5'(i + 1);
      end
    end
    return length;
  endfunction

  function automatic logic [13:0] round_mantissa(input logic signed [22:0] value, input logic [3:0] exponent);
    logic signed [23:0] rounded;
    rounded = 24'(value);
    if (exponent != '0) begin
      rounded = (rounded + (24'sd1 <<< (exponent - 4'd1))) >>> exponent;
    end
    if (rounded > 24'sd8191) begin
      return 14'h1FFF;
    end
    if (rounded < -24'sd8192) begin
      return 14'h2000;
    end
    return 14'(rounded);
  endfunction

  // factor word: exponent in [31:28], Q mantissa in [27:14], I mantissa in [13:0]
  function automatic logic [31:0] pack(input logic signed [22:0] re, input logic signed [22:0] im);
    logic [4:0] length;
    logic [4:0] length_im;
    logic [3:0] exponent;
    length = length_of(re ^ (re >>> 22));
    length_im = length_of(im ^ (im >>> 22));
    if (length_im > length) begin
      length = length_im;
    end
    exponent = length > 5'd13 ? 4'(length - 5'd13) : 4'd0;
    return {exponent, round_mantissa(im, exponent), round_mantissa(re, exponent)};
  endfunction

  function automatic logic signed [22:0] round_factor(input logic signed [W-1:0] value);
    logic signed [W:0] rounded;
    rounded = ((W+1)'(value) + (W+1)'(1 << (FRACTION - 1))) >>> FRACTION;
    if (rounded > (W+1)'(4194303)) begin
      return 23'h3FFFFF;
    end
    if (rounded < -(W+1)'(4194304)) begin
      return 23'h400000;
    end
    return 23'(rounded);
  endfunction

  // round(value / 2^n), limited to 25 bits. The value is shifted first, in halves: halves = floor(2 value / 2^n),
  // and round(value / 2^n) = floor((halves + 1) / 2), which holds for n = 0 too. So only the low 26 bits need the
  // increment, and the limits are read from halves beside it.
  function automatic logic signed [24:0] residual(input logic signed [ACCUMULATOR-1:0] value, input logic [4:0] n);
    logic signed [ACCUMULATOR:0] halves;
    logic [25:0] rounded;
    halves = $signed({value, 1'b0}) >>> n;
    rounded = halves[25:0] + 26'd1;
    if (halves > (ACCUMULATOR+1)'(33554430)) begin
      return 25'h0FFFFFF;
    end
    if (halves < -(ACCUMULATOR+1)'(33554433)) begin
      return 25'h1000000;
    end
    return 25'(rounded[25:1]);
  endfunction

  function automatic logic signed [23:0] round_row(input logic signed [44:0] value);
    logic signed [29:0] rounded;
    rounded = 30'((46'(value) + 46'sd32768) >>> 16);
    if (rounded > 30'sd8388607) begin
      return 24'h7FFFFF;
    end
    if (rounded < -30'sd8388608) begin
      return 24'h800000;
    end
    return 24'(rounded);
  endfunction

  // round(value 2^16 / 2^length), limited to 16 bits unsigned
  function automatic logic [15:0] gain_of(input logic signed [44:0] value, input logic [5:0] length);
    logic signed [45:0] rounded;
    logic [5:0] n;
    if (value < 0) begin
      return 16'h0000;
    end
    if (length <= 6'd16) begin
      if ((value >>> length) != '0) begin
        return 16'hFFFF;
      end
      return 16'(value <<< (6'd16 - length));
    end
    n = length - 6'd16;
    rounded = (46'(value) + (46'sd1 <<< (n - 6'd1))) >>> n;
    if (rounded > 46'sd65535) begin
      return 16'hFFFF;
    end
    return 16'(rounded);
  endfunction

  // forgetting product of an entry with exponent E, returned to the update's fraction bits
  function automatic logic signed [31:0] scale(input logic signed [44:0] value, input logic [3:0] exponent);
    logic [3:0] n;
    if (exponent >= 4'(16 - FRACTION)) begin
      return 32'(value);
    end
    n = 4'(16 - FRACTION) - exponent;
    return 32'((value + (45'sd1 <<< (n - 4'd1))) >>> n);
  endfunction

  function automatic logic [3:0] row_base(input logic [2:0] k);
    case (k)
      3'd3: return 4'd8;
      3'd4: return 4'd7;
      3'd5: return 4'd6;
      3'd6: return 4'd13;
      3'd7: return 4'd11;
      default: return 4'd0;
    endcase
  endfunction

  function automatic logic [1:0] row_memory(input logic [2:0] k);
    return 2'(k % 3);
  endfunction

  // active look delays sit in the spare words 12 to 15 of pilots 0 to 7, in u_factor1 and u_factor2 alike
  function automatic logic [7:0] look_address(input logic [4:0] index);
    return {1'b0, index[4:2], 2'b11, index[1:0]};
  endfunction

  // the reciprocal of diagonal k sits in spare word 15 of pilot k in u_factor0, shift in [21:17], and the
  // reciprocal of the norm of beam b with its bit length in [22:17] in that of pilot 8 + b
  function automatic logic [7:0] reciprocal_address(input logic [3:0] index);
    return {index, 4'hF};
  endfunction

  // the look phase theta of index i sits in spare word 9 or 10 of pilot i div 2 in u_factor2
  function automatic logic [7:0] theta_address(input logic [4:0] index);
    return {index[4:1], 2'b10, index[0], !index[0]};
  endfunction

  // y and z of beam b, element e sit in the same words of pilots 8 to 15, I in u_factor1 and Q in u_factor2
  function automatic logic [7:0] vector_address(input logic [1:0] beam, input logic [2:0] element);
    return {1'b1, beam, element[2], 2'b11, element[1:0]};
  endfunction

  // sequencing
  logic        initializing;
  logic        solving;
  logic        busy;
  logic        reinit_wait;
  logic [10:0] step;
  logic        post_reset;
  logic [15:0] count;
  logic [3:0]  pilot;
  logic [2:0]  loading_element;
  logic        write_periods;
  logic [17:0] frequency;

  logic gclk;

  // the gate is open during reset so that the registers behind it take their reset in simulation
  nsb_clock_gate u_gate (
    .clk     (clk_core),
    .enable  (busy || !rst_n),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  assign busy = initializing || solving;
  assign pilot = count[3:0];
  assign loading_element = count[6:4];
  assign frequency = {1'b0, carrier_bin} + {10'd0, pilot, 4'd0};

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      slot_start <= 1'b0;
    end else begin
      slot_start <= sof_pulse && !frame_parity && frame_ready && !busy && !slot_start;
    end
  end

  logic solve_end;
  logic init_end;

  assign solve_end = solving && step == 11'(LAST_STEP);
  assign init_end = initializing && !reinit_wait && step == 11'(INIT_LAST);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      initializing <= 1'b1;
      solving <= 1'b0;
      reinit_wait <= 1'b0;
      post_reset <= 1'b1;
      step <= '0;
      count <= '0;
      solved <= 1'b0;
      solve_clocks <= '0;
      init_done <= 1'b0;
      write_periods <= 1'b0;
      snap_rd_slot <= 1'b1;
    end else begin
      step <= step + 11'd1;
      if (slot_start) begin
        step <= '0;
        if (reinit_pending) begin
          initializing <= 1'b1;
          reinit_wait <= 1'b1;
          count <= '0;
          solved <= 1'b0;
        end else begin
          solving <= 1'b1;
        end
      end
      if (reinit_wait && step == 11'(REINIT_WAIT)) begin
        reinit_wait <= 1'b0;
        step <= '0;
      end
      if (solving && step == 11'd0) begin
        write_periods <= carrier_changed;
      end
      if (init_end) begin
        initializing <= 1'b0;
        post_reset <= 1'b0;
        init_done <= 1'b1;
        count <= '0;
        solved <= 1'b0;
      end
      if (solve_end) begin
        solving <= 1'b0;
        count <= count + 16'd1;
        solve_clocks <= 11'(SOLVE_CLOCKS);
        if (count == 16'd15) begin
          solved <= 1'b1;
        end
      end
      if (sof_pulse) begin
        snap_rd_slot <= !frame_parity;
      end
    end
  end

  assign solve_count = count;

  // snapshot read
  logic [2:0]   words_requested;
  logic [2:0]   words_received;
  logic [159:0] snapshot;
  logic [159:0] snapshot_next;

  assign snap_rd_req = solving && step < 11'(QR_START) && words_requested != 3'd5;
  assign snap_rd_word = words_requested;
  assign snap_rd_pilot = pilot;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      words_requested <= '0;
      words_received <= '0;
    end else if (slot_start) begin
      words_requested <= '0;
      words_received <= '0;
    end else begin
      if (snap_rd_req && snap_rd_grant) begin
        words_requested <= words_requested + 3'd1;
      end
      if (solving && snap_rd_valid) begin
        words_received <= words_received + 3'd1;
      end
    end
  end

  // checks
  // The internal reset comes from a register, so after a random power-up the state is undefined until that
  // register has taken the port's reset. The checks wait for the port itself to be high.
  logic checks_on;
  assign checks_on = rst_n && reset_port_n;

  always_ff @(posedge clk_core) begin
    if (checks_on && solving && step == 11'(QR_START - 1)) begin
      assert (words_received == 3'd5)
        else $error("snapshot not read before the factor update");
    end
  end

  // qr column counters
  logic       qr_active;
  logic [3:0] column;
  logic [4:0] column_time;
  logic [2:0] k_column;
  logic       loading_pass;

  assign k_column = column[2:0];
  assign loading_pass = column[3];

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      qr_active <= 1'b0;
      column <= '0;
      column_time <= '0;
    end else if (solving && step == 11'(QR_START - 1)) begin
      qr_active <= 1'b1;
      column <= '0;
      column_time <= '0;
    end else if (qr_active) begin
      column_time <= column_time + 5'd1;
      if (column_time == 5'(COLUMN - 1)) begin
        column_time <= '0;
        column <= column + 4'd1;
        if (column == 4'd15) begin
          qr_active <= 1'b0;
        end
      end
    end
  end

  // row of the update, and the last vector element of each beam in the substitution
  logic signed [W-1:0] row_re [8];
  logic signed [W-1:0] row_im [8];
  logic                stage3_valid;
  logic [2:0]          stage3_op;
  logic [1:0]          stage3_beam;
  logic signed [44:0]  product_re;
  logic signed [44:0]  product_im;

  logic                cordic_valid;
  logic [1:0]          cordic_mode;
  logic                cordic_set;
  logic signed [W-1:0] cordic_x;
  logic signed [W-1:0] cordic_y;
  logic signed [17:0]  cordic_z;
  logic                result_valid;
  logic signed [W-1:0] result_x;
  logic signed [W-1:0] result_y;
  logic signed [17:0]  result_z;
  logic [2:0]          result_kind;
  logic [2:0]          result_j;
  logic [2:0]          result_k;
  logic [4:0]          result_index;

  logic signed [W-1:0] scaled_re;
  logic signed [W-1:0] scaled_im;

  // the snapshot words shift through the low ten bits of the row registers, I of element e in row_re[e] and
  // Q in row_im[e]
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      snapshot[20*e+:10] = row_re[e][9:0];
      snapshot[20*e+10+:10] = row_im[e][9:0];
    end
    snapshot_next = {snap_rd_data, snapshot[159:32]};
  end

  logic row_load;
  logic row_gate_enable;
  logic row_clock;

  assign row_load = (solving && step == 11'(QR_START - 1)) || (solving && snap_rd_valid)
                    || (qr_active && column == 4'd7 && column_time == 5'(COLUMN - 1))
                    || (stage3_valid && stage3_op == OP_SCALE)
                    || (result_valid && (result_kind == TAG_ROW || result_kind == TAG_REAL
                                         || result_kind == TAG_IMAGINARY));
  assign row_gate_enable = row_load;

  nsb_clock_gate u_row_gate (
    .clk     (gclk),
    .enable  (row_gate_enable),
    .scan_en (scan_en),
    .gclk    (row_clock)
  );

  gate_open_row : assert property (@(posedge clk_core) disable iff (!rst_n) row_load |-> row_gate_enable);

  always_ff @(posedge row_clock) begin
    if (solving && step == 11'(QR_START - 1)) begin
      for (int e = 0; e < 8; e++) begin
        row_re[e] <= W'($signed(snapshot[20*e+:10])) <<< (9 + FRACTION);
        row_im[e] <= -(W'($signed(snapshot[20*e+10+:10])) <<< (9 + FRACTION));
      end
    end else if (solving && snap_rd_valid) begin
      for (int e = 0; e < 8; e++) begin
        row_re[e][9:0] <= snapshot_next[20*e+:10];
        row_im[e][9:0] <= snapshot_next[20*e+10+:10];
      end
    end else if (qr_active && column == 4'd7 && column_time == 5'(COLUMN - 1)) begin
      for (int e = 0; e < 8; e++) begin
        row_re[e] <= e == int'(loading_element) ? W'(load_step) <<< FRACTION : '0;
        row_im[e] <= '0;
      end
    end else if (stage3_valid && stage3_op == OP_SCALE) begin
      row_re[stage3_beam] <= W'(round_row(product_re));
      row_im[stage3_beam] <= W'(round_row(product_im));
    end else if (result_valid) begin
      if (result_kind == TAG_ROW) begin
        row_re[result_j] <= result_x;
        row_im[result_j] <= result_y;
      end
      if (result_kind == TAG_REAL) begin
        row_re[result_j] <= result_y;
      end
      if (result_kind == TAG_IMAGINARY) begin
        row_im[result_j] <= result_y;
      end
    end
  end

  // cordic operation of the update at a column clock, {kind, element}, TAG_NONE where there is none
  function automatic logic [5:0] qr_slot(input logic [4:0] time_in_column, input logic [2:0] k);
    logic [3:0] follow_step;
    logic [3:0] followers;
    followers = 4'd7 - 4'(k);
    if (time_in_column == 5'd0) begin
      return {TAG_MAGNITUDE, k};
    end
    if (time_in_column == 5'd12) begin
      return {TAG_DIAGONAL, k};
    end
    if (time_in_column <= 5'd13 && time_in_column[0]) begin
      follow_step = 4'((time_in_column + 5'd1) >> 1);
      if (follow_step <= followers) begin
        return {TAG_ROW, k + 3'(follow_step)};
      end
    end
    if (time_in_column >= 5'd14) begin
      follow_step = 4'((time_in_column - 5'd12) >> 1);
      if (follow_step <= followers) begin
        return {time_in_column[0] ? TAG_IMAGINARY : TAG_REAL, k + 3'(follow_step)};
      end
    end
    return {TAG_NONE, k};
  endfunction

  // qr issue
  logic       qr_issue;
  logic [1:0] qr_mode;
  logic       qr_set;
  logic [2:0] qr_kind;
  logic [2:0] qr_j;
  logic signed [W-1:0] qr_x;
  logic signed [W-1:0] qr_y;
  logic [2:0] followers;

  assign followers = 3'd7 - k_column;

  always_comb begin
    {qr_kind, qr_j} = qr_slot(column_time, k_column);
    qr_issue = qr_active && qr_kind != TAG_NONE;
    qr_mode = qr_kind == TAG_ROW || qr_kind == TAG_REAL || qr_kind == TAG_IMAGINARY ? 2'd1 : 2'd0;
    qr_set = qr_kind == TAG_DIAGONAL || qr_kind == TAG_REAL || qr_kind == TAG_IMAGINARY;
    qr_x = row_re[qr_j];
    qr_y = row_im[qr_j];
    case (qr_kind)
      TAG_DIAGONAL: begin
        qr_x = scaled_re;
        qr_y = result_x;
      end
      TAG_REAL: begin
        qr_x = scaled_re;
        qr_y = row_re[qr_j];
      end
      TAG_IMAGINARY: begin
        qr_x = scaled_im;
        qr_y = row_im[qr_j];
      end
      default: begin
      end
    endcase
  end

  // factor memories
  logic        memory_cs [3];
  logic        memory_we [3];
  logic [7:0]  memory_address [3];
  logic [2:0][31:0] memory_wdata;
  logic [31:0] memory_rdata [3];

  logic        read_request;
  logic [1:0]  read_memory;
  logic [3:0]  read_offset;
  logic        write_request;
  logic [1:0]  write_memory;
  logic [3:0]  write_offset;
  logic [31:0] write_word;

  for (genvar m = 0; m < 3; m++) begin : g_factor
    nsb_sram_256x32 u_factor (
      .clk   (clk_core),
      .cs    (memory_cs[m]),
      .we    (memory_we[m]),
      .addr  (memory_address[m]),
      .wdata (memory_wdata[m]),
      .rdata (memory_rdata[m])
    );
  end

  logic [3:0]  init_offset;
  logic [31:0] init_diagonal;
  logic        init_factor;
  logic [7:0]  clear_address;
  logic        keep_looks;
  logic        copy_write;
  logic [4:0]  copy_index;
  logic        look_read;
  logic [4:0]  look_read_index;
  logic        look_memory;
  logic [1:0]  memory_busy;
  logic        vector_write;
  logic [7:0]  vector_write_address;
  logic [23:0] vector_write_re;
  logic [23:0] vector_write_im;
  logic        vector_read [2];
  logic [7:0]  vector_read_address [2];
  logic        theta_write;
  logic        theta_read;
  logic [17:0] theta;
  logic        reciprocal_write;
  logic        reciprocal_read;
  logic [7:0]  reciprocal_write_address;
  logic [7:0]  reciprocal_read_address;
  logic [22:0] reciprocal_write_word;
  logic [7:0]  theta_address_next;

  // after reset every word is cleared, the look delays included; a reinitialization clears the factors while
  // it waits for the previous fit and keeps the look delays
  assign init_factor = (post_reset && initializing && step < 11'd256)
                       || (reinit_wait && step >= 11'(CLEAR_START) && step < 11'(CLEAR_START + 256));
  assign clear_address = post_reset ? step[7:0] : 8'(step - 11'(CLEAR_START));
  assign keep_looks = !post_reset && !clear_address[7] && clear_address[3:2] == 2'b11;
  assign init_offset = clear_address[3:0];
  assign init_diagonal = pack(23'(load_init), 23'd0);

  // copy of the look delays after a commit that changed them, two clocks behind look_index
  assign copy_write = (solving || reinit_wait) && look_changed && step >= 11'd2 && step <= 11'(COPY_LAST);
  assign copy_index = 5'(step - 11'd2);

  // a look read takes u_factor2 unless another access has it this clock
  always_comb begin
    memory_busy = '0;
    for (int m = 1; m < 3; m++) begin
      if (init_factor || copy_write || (write_request && write_memory == 2'(m))
          || (read_request && read_memory == 2'(m)) || vector_write || vector_read[m-1]
          || (m == 2 && (theta_write || theta_read || bound_read || bound_write))) begin
        memory_busy[m-1] = 1'b1;
      end
    end
    look_memory = !memory_busy[1];
  end

  always_ff @(posedge clk_core) begin
    if (checks_on && look_read) begin
      assert (memory_busy != 2'b11)
        else $error("look delay read finds both of its memories busy");
    end
  end

  // Loading bound of each pilot's factor, in spare word 11 of u_factor2: two floats, [31:16] a lower bound on
  // the loading of the elements not yet loaded in the current cycle of eight updates and [15:0] one on those
  // loaded in it. A float is {exponent[4:0], mantissa[10:0]}, value mantissa * 2^exponent, with the mantissa's
  // top bit set whenever the exponent is not 0, so that codes compare as numbers. Every step rounds down, so
  // the words stay lower bounds. The substitution's scale is half the bit length of the smaller one.
  localparam int BOUND_READ = 34;
  localparam int BOUND_DATA = BOUND_READ + SRAM_LATENCY;
  localparam int BOUND_SUM = BOUND_DATA + 8;
  localparam int BOUND_LAST = BOUND_DATA + 9;
  localparam int BOUND_WRITE = BOUND_DATA + 10;
  localparam logic [15:0] BOUND_EMPTY = 16'hFFFF;

  // mantissa * 2^shift rounded down, as a float
  function automatic logic [15:0] bound_normal(input logic [31:0] mantissa, input logic signed [6:0] shift);
    logic [5:0] length;
    logic signed [7:0] total;
    length = '0;
    for (int i = 0; i < 32; i++) begin
      if (mantissa[i]) begin
        length = 6'(i + 1);
      end
    end
    total = 8'(length) + 8'(shift);
    if (length == 6'd0) begin
      return '0;
    end
    if (total > 8'sd42) begin
      return BOUND_EMPTY;
    end
    if (total > 8'sd11) begin
      return {5'(total - 8'sd11), length >= 6'd11 ? 11'(mantissa >> (length - 6'd11)) : 11'(mantissa << (6'd11 - length))};
    end
    return {5'd0, shift >= 0 ? 11'(mantissa << shift) : 11'(mantissa >> (-shift))};
  endfunction

  logic        bound_read;
  logic        bound_write;
  logic [15:0] bound_open;
  logic [15:0] bound_loaded;
  logic [15:0] bound_step;
  logic [15:0] init_bound;
  logic [15:0] bound_skipped;
  logic [15:0] multiplier_a;
  logic [15:0] multiplier_b;
  logic signed [6:0] multiplier_shift;
  logic [15:0] operand_a;
  logic [15:0] operand_b;
  logic signed [6:0] operand_shift;
  logic [31:0] bound_product;
  logic signed [6:0] product_shift;
  logic [15:0] product_float;
  logic [15:0] bound_big;
  logic [15:0] bound_small;
  logic [11:0] sum_mantissa;
  logic [15:0] sum_float;
  logic [15:0] bound_sum;
  logic [15:0] loaded_last;
  logic [15:0] open_next;
  logic [15:0] loaded_next;
  logic [15:0] bound_low;
  logic        cycle_end;
  logic [5:0]  low_length;
  logic [4:0]  scale_exponent;

  assign bound_read = solving && step == 11'(BOUND_READ);
  assign bound_write = solving && step == 11'(BOUND_WRITE);
  // One product a clock, each rounded down to a float by one normalizer, two clocks after its operands are
  // chosen: LOAD_STEP as a float and then its square, while the bounds are read, and each bound twice by FORGET,
  // in turn. An initialization takes LOAD_INIT and its square the same way, before the clear reaches word 11.
  always_comb begin
    multiplier_a = 16'(bound_open[10:0]);
    multiplier_b = forget;
    multiplier_shift = 7'(bound_open[15:11]) - 7'sd16;
    if (step == 11'(BOUND_DATA + 2) || step == 11'(BOUND_DATA + 5)) begin
      multiplier_a = 16'(bound_loaded[10:0]);
      multiplier_shift = 7'(bound_loaded[15:11]) - 7'sd16;
    end
    if (step == 11'(BOUND_READ)) begin
      multiplier_a = load_step;
      multiplier_b = 16'd1;
      multiplier_shift = '0;
    end
    if (step == 11'(BOUND_DATA)) begin
      multiplier_a = 16'(bound_step[10:0]);
      multiplier_b = 16'(bound_step[10:0]);
      multiplier_shift = 7'({bound_step[15:11], 1'b0});
    end
    if (initializing) begin
      multiplier_a = step == 11'd4 ? 16'(init_bound[10:0]) : load_init;
      multiplier_b = step == 11'd4 ? 16'(init_bound[10:0]) : 16'd1;
      multiplier_shift = step == 11'd4 ? 7'({init_bound[15:11], 1'b0}) : 7'sd0;
    end
  end

  assign product_float = bound_normal(bound_product, product_shift);

  // the open bound plus LOAD_STEP squared, the smaller term cut to the larger one's exponent
  always_comb begin
    if (bound_open[15:11] >= bound_step[15:11]) begin
      bound_big = bound_open;
      bound_small = bound_step;
    end else begin
      bound_big = bound_step;
      bound_small = bound_open;
    end
    sum_mantissa = 12'(bound_big[10:0]) + 12'(bound_small[10:0] >> (bound_big[15:11] - bound_small[15:11]));
    if (!sum_mantissa[11]) begin
      sum_float = {bound_big[15:11], sum_mantissa[10:0]};
    end else if (bound_big[15:11] == 5'd31) begin
      sum_float = BOUND_EMPTY;
    end else begin
      sum_float = {bound_big[15:11] + 5'd1, sum_mantissa[11:1]};
    end
  end

  // the eighth update of a cycle leaves every element loaded in it, unless a held solve skipped one
  assign loaded_last = !hold && bound_sum < bound_loaded ? bound_sum : bound_loaded;
  assign cycle_end = loading_element == 3'd7;
  assign open_next = !cycle_end ? bound_open
                     : ((bound_skipped[pilot] || hold) && bound_open < loaded_last ? bound_open : loaded_last);
  assign loaded_next = cycle_end ? BOUND_EMPTY : loaded_last;
  assign bound_low = bound_open < bound_loaded ? bound_open : bound_loaded;

  // bit length of the smaller bound, from its exponent and mantissa
  always_comb begin
    low_length = '0;
    for (int i = 0; i < 11; i++) begin
      if (bound_low[i]) begin
        low_length = 6'(i + 1);
      end
    end
    low_length = low_length + 6'(bound_low[15:11]);
  end

  always_ff @(posedge gclk) begin
    operand_a <= multiplier_a;
    operand_b <= multiplier_b;
    operand_shift <= multiplier_shift;
    bound_product <= operand_a * operand_b;
    product_shift <= operand_shift;
    if (initializing && (step == 11'd3 || step == 11'd6)) begin
      init_bound <= product_float;
    end
    if (solving) begin
      if (step == 11'(BOUND_DATA)) begin
        bound_open <= memory_rdata[2][31:16];
        bound_loaded <= memory_rdata[2][15:0];
      end
      if (!hold && (step == 11'(BOUND_DATA + 3) || step == 11'(BOUND_DATA + 6))) begin
        bound_open <= product_float;
      end
      if (!hold && (step == 11'(BOUND_DATA + 4) || step == 11'(BOUND_DATA + 7))) begin
        bound_loaded <= product_float;
      end
      if (step == 11'(BOUND_READ + 2) || step == 11'(BOUND_DATA + 2)) begin
        bound_step <= product_float;
      end
      if (step == 11'(BOUND_SUM)) begin
        bound_sum <= sum_float;
      end
      if (step == 11'(BOUND_LAST)) begin
        bound_open <= open_next;
        bound_loaded <= loaded_next;
      end
      if (step == 11'(BOUND_WRITE)) begin
        scale_exponent <= low_length == 6'd0 ? 5'd0 : 5'((low_length - 6'd1) >> 1);
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bound_skipped <= '0;
    end else if (initializing) begin
      bound_skipped <= '0;
    end else if (solving && step == 11'(BOUND_LAST)) begin
      bound_skipped[pilot] <= !cycle_end && (hold || bound_skipped[pilot]);
    end
  end

  // the schedule gives every port at most one access a clock
  always_ff @(posedge clk_core) begin
    if (checks_on) begin
      for (int m = 0; m < 3; m++) begin
        assert (int'(write_request && write_memory == 2'(m)) + int'(read_request && read_memory == 2'(m))
                + int'(m != 0 && (copy_write || vector_write)) + int'(m != 0 && vector_read[m == 2])
                + int'(m == 2 && theta_write) + int'(m == 2 && theta_read) + int'(init_factor)
                + int'(m == 0 && reciprocal_write) + int'(m == 0 && reciprocal_read)
                + int'(m == 2 && (bound_read || bound_write)) <= 1)
          else $error("factor memory %0d has two accesses in one clock", m);
      end
      assert (!(copy_write && vector_write))
        else $error("look delay copy meets a vector write");
    end
  end

  for (genvar m = 0; m < 3; m++) begin : g_port
    logic diagonal;
    always_comb begin
      case (m)
        0: diagonal = init_offset == 4'd0 || init_offset == 4'd8 || init_offset == 4'd13;
        1: diagonal = init_offset == 4'd0 || init_offset == 4'd7 || init_offset == 4'd11;
        default: diagonal = init_offset == 4'd0 || init_offset == 4'd6;
      endcase
    end

    logic        cs_next;
    logic        we_next;
    logic        address_load;
    logic [7:0]  address_next;
    logic        wdata_load;
    logic [31:0] wdata_next;
    logic        wdata_gate_enable;
    logic        wdata_clock;

    always_comb begin
      cs_next = 1'b0;
      we_next = 1'b0;
      address_load = 1'b1;
      address_next = clear_address;
      wdata_load = 1'b0;
      wdata_next = write_word;
      if (init_factor) begin
        cs_next = !(m != 0 && keep_looks);
        we_next = 1'b1;
        wdata_load = 1'b1;
        wdata_next = diagonal ? init_diagonal : (m == 2 && init_offset == 4'd11 ? {init_bound, BOUND_EMPTY} : 32'd0);
      end else if (write_request && write_memory == 2'(m)) begin
        cs_next = 1'b1;
        we_next = 1'b1;
        address_next = {pilot, write_offset};
        wdata_load = 1'b1;
      end else if (m != 0 && copy_write) begin
        cs_next = 1'b1;
        we_next = 1'b1;
        address_next = look_address(copy_index);
        wdata_load = 1'b1;
        wdata_next = look_delay;
      end else if (read_request && read_memory == 2'(m)) begin
        cs_next = 1'b1;
        address_next = {pilot, read_offset};
      end else if (m == 2 && (bound_read || bound_write)) begin
        cs_next = 1'b1;
        we_next = bound_write;
        address_next = {pilot, 4'd11};
        wdata_load = bound_write;
        wdata_next = {bound_open, bound_loaded};
      end else if (m != 0 && vector_write) begin
        cs_next = 1'b1;
        we_next = 1'b1;
        address_next = vector_write_address;
        wdata_load = 1'b1;
        wdata_next = 32'($signed(m == 1 ? vector_write_re : vector_write_im));
      end else if (m != 0 && vector_read[m == 2]) begin
        cs_next = 1'b1;
        address_next = vector_read_address[m == 2];
      end else if (m == 0 && reciprocal_write) begin
        cs_next = 1'b1;
        we_next = 1'b1;
        address_next = reciprocal_write_address;
        wdata_load = 1'b1;
        wdata_next = 32'(reciprocal_write_word);
      end else if (m == 0 && reciprocal_read) begin
        cs_next = 1'b1;
        address_next = reciprocal_read_address;
      end else if (m == 2 && (theta_write || theta_read)) begin
        cs_next = 1'b1;
        we_next = theta_write;
        address_next = theta_address_next;
        wdata_load = 1'b1;
        wdata_next = 32'(theta);
      end else if (m != 0 && look_read && look_memory == 1'(m - 1)) begin
        cs_next = 1'b1;
        address_next = look_address(look_read_index);
      end else begin
        address_load = 1'b0;
      end
    end

    // address, data and enable registers without reset
    always_ff @(posedge clk_core) begin
      memory_cs[m] <= cs_next;
      memory_we[m] <= we_next;
      if (address_load) begin
        memory_address[m] <= address_next;
      end
    end

    assign wdata_gate_enable = wdata_load;

    nsb_clock_gate u_wdata_gate (
      .clk     (clk_core),
      .enable  (wdata_gate_enable),
      .scan_en (scan_en),
      .gclk    (wdata_clock)
    );

    gate_open_wdata : assert property (@(posedge clk_core) disable iff (!rst_n) wdata_load |-> wdata_gate_enable);

    always_ff @(posedge wdata_clock) begin
      if (wdata_load) begin
        memory_wdata[m] <= wdata_next;
      end
    end
  end

  // factor reads of the update, scaled by the forgetting factor in the complex multiplier
  localparam int QR_READ = 12 - SRAM_LATENCY - SCALE_LATENCY;

  logic       qr_read;
  logic [3:0] qr_read_step;

  always_comb begin
    qr_read = 1'b0;
    qr_read_step = '0;
    if (qr_active && column_time >= 5'(QR_READ) && column_time[0] == 1'(QR_READ)) begin
      qr_read_step = 4'((column_time - 5'(QR_READ)) >> 1);
      qr_read = qr_read_step <= {1'b0, followers};
    end
  end

  logic [31:0]        factor_word;
  logic [16:0]        forget_factor;
  logic               read_pending [SRAM_LATENCY];
  logic [1:0]         read_source [SRAM_LATENCY];

  assign forget_factor = loading_pass ? 17'h10000 : {1'b0, forget};

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < SRAM_LATENCY; i++) begin
        read_pending[i] <= 1'b0;
      end
    end else begin
      read_pending[0] <= qr_read;
      for (int i = 1; i < SRAM_LATENCY; i++) begin
        read_pending[i] <= read_pending[i-1];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    read_source[0] <= read_memory;
    for (int i = 1; i < SRAM_LATENCY; i++) begin
      read_source[i] <= read_source[i-1];
    end
  end

  // source 3 never occurs and reads as memory 2, so that no index runs past the three memories
  assign factor_word = read_source[SRAM_LATENCY-1][1] ? memory_rdata[2] : memory_rdata[read_source[SRAM_LATENCY-1][0]];

  logic        look_source [SRAM_LATENCY];
  logic [31:0] look_word;

  always_ff @(posedge clk_core) begin
    look_source[0] <= look_memory;
    for (int i = 1; i < SRAM_LATENCY; i++) begin
      look_source[i] <= look_source[i-1];
    end
  end

  assign look_word = look_source[SRAM_LATENCY-1] ? memory_rdata[2] : memory_rdata[1];

  // write-back of rotated factor entries
  logic               back_valid;
  logic signed [22:0] back_re;
  logic signed [22:0] back_im;
  logic [2:0]         back_k;
  logic [2:0]         back_j;
  logic               pack_valid;
  logic [31:0]        pack_word;
  logic [2:0]         pack_k;
  logic [2:0]         pack_j;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      back_valid <= 1'b0;
      pack_valid <= 1'b0;
    end else begin
      back_valid <= result_valid && (result_kind == TAG_DIAGONAL || result_kind == TAG_IMAGINARY);
      pack_valid <= back_valid;
    end
  end

  logic back_load;
  logic back_gate_enable;
  logic back_clock;
  logic pack_gate_enable;
  logic pack_clock;

  assign back_load = result_valid && (result_kind == TAG_DIAGONAL || result_kind == TAG_REAL
                                      || result_kind == TAG_IMAGINARY);
  assign back_gate_enable = back_load;
  assign pack_gate_enable = back_valid;

  nsb_clock_gate u_back_gate (
    .clk     (gclk),
    .enable  (back_gate_enable),
    .scan_en (scan_en),
    .gclk    (back_clock)
  );

  nsb_clock_gate u_pack_gate (
    .clk     (gclk),
    .enable  (pack_gate_enable),
    .scan_en (scan_en),
    .gclk    (pack_clock)
  );

  gate_open_back : assert property (@(posedge clk_core) disable iff (!rst_n) back_load |-> back_gate_enable);
  gate_open_pack : assert property (@(posedge clk_core) disable iff (!rst_n) back_valid |-> pack_gate_enable);

  always_ff @(posedge back_clock) begin
    if (result_valid && result_kind == TAG_DIAGONAL) begin
      back_re <= round_factor(result_x);
      back_im <= '0;
    end
    // the real result comes one clock before the imaginary one, and the pack of the previous entry takes
    // back_re at the edge where the real result replaces it
    if (result_valid && result_kind == TAG_REAL) begin
      back_re <= round_factor(result_x);
    end
    if (result_valid && result_kind == TAG_IMAGINARY) begin
      back_im <= round_factor(result_x);
    end
    if (result_valid && (result_kind == TAG_DIAGONAL || result_kind == TAG_IMAGINARY)) begin
      back_k <= result_k;
      back_j <= result_j;
    end
  end

  always_ff @(posedge pack_clock) begin
    if (back_valid) begin
      pack_word <= pack(back_re, back_im);
      pack_k <= back_k;
      pack_j <= back_j;
    end
  end

  // substitution walks: a group gives one clock to each beam, and a fifth clock when the next group's factor word
  // shares u_factor1 or u_factor2 with the vectors, so that it can be read there; the lead walk runs
  // SRAM_LATENCY clocks ahead and reads and writes the vectors
  function automatic logic [2:0] terms_of(input logic backward, input logic [2:0] k);
    return backward ? 3'd7 - k : k;
  endfunction

  function automatic logic is_term(input logic backward, input logic [2:0] k, input logic [3:0] group);
    return group != 4'd0 && group <= {1'b0, terms_of(backward, k)};
  endfunction

  // forward terms run j = 0 .. k - 1, backward terms j = 7 down to k + 1, so the newest vector element comes last
  function automatic logic [2:0] term_element(input logic backward, input logic [3:0] group);
    return backward ? 3'(4'd8 - group) : 3'(group - 4'd1);
  endfunction

  function automatic logic long_group(input logic backward, input logic [2:0] k, input logic [3:0] group);
    if (backward) begin
      return 5'(group) + 5'(k) <= 5'd6 && k != 3'd0 && k != 3'd3 && k != 3'd6;
    end
    return group < 4'(k) && group != 4'd0 && group != 4'd3 && group != 4'd6;
  endfunction

  // the element produced last is taken from row_re/row_im of its beam and not from memory
  function automatic logic from_row(input logic backward, input logic [2:0] k, input logic [3:0] group);
    if (backward) begin
      return (group == 4'd0 && k == 3'd7) || (is_term(1'b1, k, group) && term_element(1'b1, group) == k + 3'd1);
    end
    return (is_term(1'b0, k, group) && term_element(1'b0, group) == k - 3'd1) || group == 4'(k) + 4'd2;
  endfunction

  // walk state {active, backward, k, group, clock in group}
  function automatic logic [11:0] walk_next(input logic [11:0] state);
    logic       active;
    logic       backward;
    logic [2:0] k;
    logic [3:0] group;
    logic [2:0] slot;
    logic [3:0] groups;
    {active, backward, k, group, slot} = state;
    groups = backward ? 4'd9 - 4'(k) : 4'(k) + 4'd3;
    if (slot != (long_group(backward, k, group) ? 3'd4 : 3'd3)) begin
      slot = slot + 3'd1;
    end else begin
      slot = '0;
      group = group + 4'd1;
      if (group == groups) begin
        group = '0;
        if (!backward) begin
          if (k == 3'd7) begin
            backward = 1'b1;
          end else begin
            k = k + 3'd1;
          end
        end else begin
          if (k == 3'd0) begin
            active = 1'b0;
          end
          k = k - 3'd1;
        end
      end
    end
    return {active, backward, k, group, slot};
  endfunction

  logic       walk_active;
  logic       walk_backward;
  logic [2:0] walk_k;
  logic [3:0] walk_group;
  logic [2:0] walk_slot;
  logic [1:0] walk_beam;
  logic [2:0] walk_macs;
  logic       walk_long;
  logic       walk_row;
  logic       lead_active;
  logic       lead_backward;
  logic [2:0] lead_k;
  logic [3:0] lead_group;
  logic [2:0] lead_slot;
  logic       lead_issue;
  logic       lead_term;
  logic [2:0] lead_element;

  assign walk_beam = walk_slot[1:0];
  assign walk_macs = terms_of(walk_backward, walk_k);
  assign walk_long = long_group(walk_backward, walk_k, walk_group);
  assign walk_row = from_row(walk_backward, walk_k, walk_group);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      {walk_active, walk_backward, walk_k, walk_group, walk_slot} <= '0;
    end else if (solving && step == 11'(FORWARD_START - 1)) begin
      {walk_active, walk_backward, walk_k, walk_group, walk_slot} <= {1'b1, 11'd0};
    end else if (walk_active) begin
      {walk_active, walk_backward, walk_k, walk_group, walk_slot} <=
        walk_next({walk_active, walk_backward, walk_k, walk_group, walk_slot});
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      {lead_active, lead_backward, lead_k, lead_group, lead_slot} <= '0;
    end else if (solving && step == 11'(FORWARD_START - SRAM_LATENCY - 1)) begin
      {lead_active, lead_backward, lead_k, lead_group, lead_slot} <= {1'b1, 11'd0};
    end else if (lead_active) begin
      {lead_active, lead_backward, lead_k, lead_group, lead_slot} <=
        walk_next({lead_active, lead_backward, lead_k, lead_group, lead_slot});
    end
  end

  // vector writes of the element produced last and of the steering vectors
  assign lead_issue = lead_active && lead_slot != 3'd4;
  assign lead_term = is_term(lead_backward, lead_k, lead_group);
  assign lead_element = lead_group == 4'd0 ? lead_k : term_element(lead_backward, lead_group);

  always_comb begin
    vector_write = 1'b0;
    vector_write_address = vector_address(lead_slot[1:0], lead_element);
    vector_write_re = row_re[lead_slot[1:0]][23:0];
    vector_write_im = row_im[lead_slot[1:0]][23:0];
    if (lead_issue && lead_term && from_row(lead_backward, lead_k, lead_group)) begin
      vector_write = 1'b1;
    end
    if (result_valid && result_kind == TAG_STEER) begin
      vector_write = 1'b1;
      vector_write_address = vector_address(result_index[4:3], result_index[2:0]);
      vector_write_re = result_x[23:0];
      vector_write_im = result_y[23:0];
    end
  end

  // factor reads of the substitution, one group ahead, three clocks before the group's last clock
  logic       walk_read;
  logic [2:0] walk_read_j;
  logic [3:0] next_group;

  assign next_group = walk_group + 4'd1;

  always_comb begin
    walk_read = walk_active && walk_slot == (walk_long ? 3'd1 : 3'd0) && is_term(walk_backward, walk_k, next_group);
    walk_read_j = term_element(walk_backward, next_group);
  end

  always_comb begin
    read_request = 1'b0;
    read_memory = '0;
    read_offset = '0;
    if (qr_read) begin
      read_request = 1'b1;
      read_memory = row_memory(k_column);
      read_offset = row_base(k_column) + 4'(qr_read_step);
    end else if (walk_read) begin
      read_request = 1'b1;
      if (walk_backward) begin
        read_memory = row_memory(walk_k);
        read_offset = row_base(walk_k) + 4'(walk_read_j - walk_k);
      end else begin
        read_memory = row_memory(walk_read_j);
        read_offset = row_base(walk_read_j) + 4'(walk_k - walk_read_j);
      end
    end
  end

  always_comb begin
    write_request = pack_valid && !hold;
    write_memory = row_memory(pack_k);
    write_offset = row_base(pack_k) + 4'(pack_j - pack_k);
    write_word = pack_word;
  end

  logic signed [13:0] operand_u_re;
  logic signed [13:0] operand_u_im;
  logic [3:0]         operand_u_exponent;

  always_ff @(posedge gclk) begin
    if (walk_active && walk_slot == (walk_long ? 3'd4 : 3'd3)) begin
      operand_u_re <= $signed(factor_word[13:0]);
      operand_u_im <= $signed(factor_word[27:14]);
      operand_u_exponent <= factor_word[31:28];
    end
  end

  // reciprocals of the diagonal, read from memory into reciprocal_word in the clock before the division group
  logic [21:0] reciprocal_word;
  logic [16:0] reciprocal_mantissa;
  logic [4:0]  reciprocal_shift;
  logic [5:0]  divide_shift;

  assign reciprocal_mantissa = reciprocal_word[16:0];
  assign reciprocal_shift = reciprocal_word[21:17];

  always_ff @(posedge gclk) begin
    if (walk_active && walk_slot == (walk_long ? 3'd4 : 3'd3) && walk_group == 4'(walk_macs)) begin
      reciprocal_word <= memory_rdata[0][21:0];
    end
  end

  // phase of the look delay at the pilot frequency
  logic        phase_request;
  logic [6:0]  phase_pending;
  logic [4:0]  look_next;
  logic        look_load;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      phase_pending <= '0;
      look_index <= '0;
    end else begin
      phase_pending <= {phase_pending[5:0], phase_request};
      if (look_load) begin
        look_index <= look_next;
      end
    end
  end

  // conversion counters
  logic       convert_active;
  logic [6:0] convert_time;
  logic [4:0] convert_issue;
  logic [4:0] convert_theta;
  logic [4:0] convert_delay;
  logic [4:0] convert_norm;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      convert_active <= 1'b0;
      convert_time <= '0;
    end else if (solving && step == 11'(CONVERT_START - 1)) begin
      convert_active <= 1'b1;
      convert_time <= '0;
    end else if (convert_active) begin
      convert_time <= convert_time + 7'd1;
      if (convert_time == 7'd82) begin
        convert_active <= 1'b0;
      end
    end
  end

  assign convert_issue = convert_time[5:1];
  assign convert_theta = 5'((convert_time - 7'd9) >> 1);
  assign convert_delay = 5'((convert_time - 7'd14) >> 1);
  assign convert_norm = 5'((convert_time - 7'd10) >> 1);

  // vector reads of the walk and of the conversion
  logic [4:0] convert_re_index;
  logic [4:0] convert_im_index;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      vector_read[m] = 1'b0;
      vector_read_address[m] = vector_address(lead_slot[1:0], lead_element);
      if (lead_issue && (lead_group == 4'd0 || lead_term) && !from_row(lead_backward, lead_k, lead_group)) begin
        vector_read[m] = 1'b1;
      end
    end
    convert_re_index = 5'((convert_time + 7'd3) >> 1);
    convert_im_index = 5'((convert_time + 7'd4) >> 1);
    if (convert_active && convert_time[0] && convert_time >= 7'd5 && convert_time <= 7'd61) begin
      vector_read[0] = 1'b1;
      vector_read_address[0] = vector_address(convert_re_index[1:0], convert_re_index[4:2]);
    end
    if (convert_active && !convert_time[0] && convert_time >= 7'd4 && convert_time <= 7'd60) begin
      vector_read[1] = 1'b1;
      vector_read_address[1] = vector_address(convert_im_index[1:0], convert_im_index[4:2]);
    end
  end

  // init sequence
  logic [2:0] init_block;
  logic [5:0] init_time;
  logic       init_writing;

  assign init_writing = initializing && !reinit_wait && step < 11'(INIT_LAST);
  // block and time within it, counted beside step
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      init_block <= '0;
      init_time <= '0;
    end else if (!init_writing) begin
      init_block <= '0;
      init_time <= '0;
    end else if (init_time == 6'(INIT_BLOCK - 1)) begin
      init_block <= init_block + 3'd1;
      init_time <= '0;
    end else begin
      init_time <= init_time + 6'd1;
    end
  end

  assign look_load = copy_write || ((solving || reinit_wait) && look_changed && step < 11'd2);

  // steering vectors are issued to the cordic at column clocks 2, 4, 6, 8 and 10 of the columns whose row is in
  // u_factor1 (and at clock 1 of columns 7 and 15), where u_factor2 is free for the look reads and theta writes; the look
  // delay is read seven clocks before and its phase is taken in the complex multiplier
  function automatic logic [5:0] steer_slot(input logic [3:0] update_column, input logic [4:0] time_in_column);
    logic [4:0] base;
    logic [2:0] slot;
    logic       valid;
    valid = 1'b1;
    case (update_column)
      4'd1: base = 5'd0;
      4'd4: base = 5'd5;
      4'd7: base = 5'd10;
      4'd9: base = 5'd16;
      4'd12: base = 5'd21;
      4'd15: base = 5'd26;
      default: begin
        base = '0;
        valid = 1'b0;
      end
    endcase
    case (time_in_column)
      5'd2: slot = 3'd0;
      5'd4: slot = 3'd1;
      5'd6: slot = 3'd2;
      5'd8: slot = 3'd3;
      5'd10: slot = 3'd4;
      5'd1: begin
        slot = 3'd5;
        valid = valid && update_column[1:0] == 2'b11;
      end
      default: begin
        slot = '0;
        valid = 1'b0;
      end
    endcase
    return {valid, base + 5'(slot)};
  endfunction

  logic       steer_issue;
  logic [4:0] steer_index;
  logic       steer_read;
  logic [4:0] steer_read_index;
  logic [3:0] ahead_column;
  logic [4:0] ahead_time;

  always_comb begin
    {steer_issue, steer_index} = steer_slot(column, column_time);
    steer_issue = steer_issue && qr_active;
    ahead_column = column;
    ahead_time = column_time + 5'd7;
    if (column_time >= 5'(COLUMN - 7)) begin
      ahead_column = column + 4'd1;
      ahead_time = column_time - 5'(COLUMN - 7);
    end
    {steer_read, steer_read_index} = steer_slot(ahead_column, ahead_time);
    steer_read = steer_read && qr_active && !(column == 4'd15 && column_time >= 5'(COLUMN - 7));
  end

  // the conversion reads the norm's reciprocal of its beam three clocks before the gain product that needs it
  always_comb begin
    reciprocal_read = lead_active && lead_slot == (long_group(lead_backward, lead_k, lead_group) ? 3'd4 : 3'd3)
                      && lead_group == 4'(terms_of(lead_backward, lead_k));
    reciprocal_read_address = reciprocal_address({1'b0, lead_k});
    if (convert_active && !convert_time[0] && convert_time >= 7'(CORDIC_LATENCY + 1 - SRAM_LATENCY)
        && convert_time < 7'(CORDIC_LATENCY + 1 - SRAM_LATENCY + 64)) begin
      reciprocal_read = 1'b1;
      reciprocal_read_address = reciprocal_address({2'b10, convert_norm[1:0]});
    end
  end

  // thetas are written as the cordic takes them and read back for the conversion, three clocks before its result
  always_comb begin
    theta_write = phase_pending[6];
    theta_read = convert_active && convert_time[0] && convert_time >= 7'd9 && convert_time <= 7'd71;
    theta_address_next = theta_address(theta_write ? steer_index : {convert_theta[1:0], convert_theta[4:2]});
  end

  always_ff @(posedge clk_core) begin
    if (checks_on && phase_pending[6]) begin
      assert (steer_issue && !qr_issue)
        else $error("steering vector misses its cordic slot");
    end
    if (checks_on && phase_pending[2]) begin
      assert (!read_pending[SRAM_LATENCY-1])
        else $error("look phase meets a forgetting product");
    end
  end

  assign look_next = 5'(step);

  always_comb begin
    look_read = 1'b0;
    look_read_index = '0;
    phase_request = 1'b0;
    if (init_writing && !post_reset && init_time < 6'd4) begin
      look_read = 1'b1;
      look_read_index = {init_time[1:0], init_block};
    end
    if (steer_read) begin
      look_read = 1'b1;
      look_read_index = steer_read_index;
      phase_request = 1'b1;
    end
    if (convert_active && convert_time >= 7'd14 && !convert_time[0] && convert_time < 7'd78) begin
      look_read = 1'b1;
      look_read_index = {convert_delay[1:0], convert_delay[4:2]};
    end
  end

  // vector operands: the element produced last from the row registers, the others from memory, where the
  // conversion reads Q one clock before I and holds it
  logic signed [W-1:0] converted_re;
  logic signed [W-1:0] converted_im;
  logic signed [23:0]  read_re;
  logic signed [23:0]  read_im;
  logic signed [23:0]  held_im;
  logic signed [23:0]  convert_re;
  logic signed [23:0]  convert_im;

  always_ff @(posedge gclk) begin
    held_im <= $signed(memory_rdata[2][23:0]);
  end

  always_comb begin
    read_re = $signed(memory_rdata[1][23:0]);
    read_im = $signed(memory_rdata[2][23:0]);
    if (walk_row) begin
      read_re = row_re[walk_beam][23:0];
      read_im = row_im[walk_beam][23:0];
    end
    convert_re = $signed(memory_rdata[1][23:0]);
    convert_im = held_im;
    if (convert_time < 7'd8) begin
      convert_re = row_re[convert_issue[1:0]][23:0];
      convert_im = row_im[convert_issue[1:0]][23:0];
    end
  end

  assign converted_re = W'((25'(convert_re) + 25'sd2) >>> 2);
  assign converted_im = -W'((25'(convert_im) + 25'sd2) >>> 2);

  always_comb begin
    cordic_valid = 1'b0;
    cordic_mode = 2'd0;
    cordic_set = 1'b0;
    cordic_x = qr_x;
    cordic_y = qr_y;
    cordic_z = '0;
    if (qr_issue) begin
      cordic_valid = 1'b1;
      cordic_mode = qr_mode;
      cordic_set = qr_set;
    end else if (phase_pending[6]) begin
      cordic_valid = 1'b1;
      cordic_mode = 2'd2;
      cordic_x = W'(1 << 20);
      cordic_y = '0;
      cordic_z = -$signed(theta);
    end else if (convert_active && !convert_time[0] && convert_time < 7'd64) begin
      cordic_valid = 1'b1;
      cordic_x = converted_re;
      cordic_y = converted_im;
    end
  end

  nsb_cordic #(
    .WIDTH (W),
    .ANGLE (18)
  ) u_cordic (
    .clk       (gclk),
    .rst_n     (rst_n),
    .in_valid  (cordic_valid),
    .in_mode   (cordic_mode),
    .in_set    (cordic_set),
    .in_x      (cordic_x),
    .in_y      (cordic_y),
    .in_z      (cordic_z),
    .out_valid (result_valid),
    .out_x     (result_x),
    .out_y     (result_y),
    .out_z     (result_z)
  );

  // the kind of each cordic result follows from the schedule: a copy of the column counters runs CORDIC_LATENCY
  // clocks behind, and the conversion's results come CORDIC_LATENCY clocks after their issue
  logic       result_active;
  logic [3:0] result_column;
  logic [4:0] result_time;
  logic       result_steer;
  logic [4:0] result_steer_index;
  logic [4:0] result_convert;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      result_active <= 1'b0;
      result_column <= '0;
      result_time <= '0;
    end else if (solving && step == 11'(QR_START + CORDIC_LATENCY - 1)) begin
      result_active <= 1'b1;
      result_column <= '0;
      result_time <= '0;
    end else if (result_active) begin
      result_time <= result_time + 5'd1;
      if (result_time == 5'(COLUMN - 1)) begin
        result_time <= '0;
        result_column <= result_column + 4'd1;
        if (result_column == 4'd15) begin
          result_active <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    {result_kind, result_j} = qr_slot(result_time, result_column[2:0]);
    result_k = result_column[2:0];
    {result_steer, result_steer_index} = steer_slot(result_column, result_time);
    result_convert = 5'((convert_time - 7'(CORDIC_LATENCY)) >> 1);
    result_index = result_convert;
    if (!result_active) begin
      result_kind = TAG_NONE;
    end
    if (result_active && result_steer) begin
      result_kind = TAG_STEER;
      result_index = result_steer_index;
    end
    if (convert_active && convert_time >= 7'(CORDIC_LATENCY) && !convert_time[0]
        && convert_time < 7'(CORDIC_LATENCY + 64)) begin
      result_kind = TAG_CONVERT;
      result_k = result_convert[2:0];
    end
  end

  // multiplier operands
  logic        issue_valid;
  logic [2:0]  issue_op;
  logic [1:0]  issue_beam;
  logic [2:0]  issue_k;
  logic [5:0]  issue_shift;
  logic signed [17:0] issue_a_re;
  logic signed [17:0] issue_a_im;
  logic signed [24:0] issue_b_re;
  logic signed [24:0] issue_b_im;

  // Registers that per-element gates write are packed, since an unpacked array written on several clocks reads as
  // one memory with several write clocks, which sign-off's RTL reader cannot map.
  typedef logic signed [ACCUMULATOR-1:0] accumulator_t;
  accumulator_t [3:0] accumulator_re;
  accumulator_t [3:0] accumulator_im;
  logic [31:0]        pilot_period;
  logic signed [24:0] magnitude;
  logic [1:0]         convert_beam;
  logic               gain_issue;

  always_comb begin
    logic signed [24:0] residual_re;
    logic signed [24:0] residual_im;
    issue_valid = 1'b0;
    issue_op = OP_INIT;
    issue_beam = walk_beam;
    issue_k = walk_k;
    issue_shift = '0;
    issue_a_re = '0;
    issue_a_im = '0;
    issue_b_re = '0;
    issue_b_im = '0;
    residual_re = residual(accumulator_re[walk_beam], reciprocal_shift);
    residual_im = residual(accumulator_im[walk_beam], reciprocal_shift);
    if (walk_active && walk_slot != 3'd4) begin
      issue_valid = 1'b1;
      if (walk_group == 4'd0) begin
        issue_op = OP_INIT;
        issue_a_re = 18'sd1;
        issue_shift = {1'b0, scale_exponent} + 6'(!walk_backward);
        issue_b_re = 25'(read_re);
        issue_b_im = 25'(read_im);
      end else if (walk_group <= {1'b0, walk_macs}) begin
        issue_op = OP_MAC;
        issue_shift = {2'b0, operand_u_exponent};
        issue_a_re = 18'(operand_u_re);
        issue_a_im = walk_backward ? -18'(operand_u_im) : 18'(operand_u_im);
        issue_b_re = 25'(read_re);
        issue_b_im = 25'(read_im);
      end else if (walk_group == {1'b0, walk_macs} + 4'd1) begin
        issue_op = OP_SCALE;
        issue_a_re = 18'({1'b0, reciprocal_mantissa});
        issue_b_re = residual_re;
        issue_b_im = residual_im;
      end else begin
        issue_op = OP_NORM;
        issue_a_re = 18'(read_re >>> 6);
        issue_a_im = 18'(read_im >>> 6);
        issue_b_re = 25'(read_re);
        issue_b_im = 25'(read_im);
      end
    end else if (result_valid && result_kind == TAG_CONVERT) begin
      issue_valid = 1'b1;
      issue_op = OP_DELAY;
      issue_beam = result_k[1:0];
      issue_a_re = result_z - $signed(memory_rdata[2][17:0]);
      issue_b_re = 25'({1'b0, pilot_period[31:16]});
      issue_b_im = 25'({1'b0, pilot_period[15:0]});
    end else if (gain_issue) begin
      issue_valid = 1'b1;
      issue_op = OP_GAIN;
      issue_beam = convert_beam;
      issue_a_re = 18'({1'b0, memory_rdata[0][16:0]});
      issue_shift = memory_rdata[0][22:17];
      issue_b_re = magnitude;
    end else if (phase_pending[2]) begin
      issue_valid = 1'b1;
      issue_op = OP_PHASE;
      issue_a_re = 18'(frequency);
      issue_b_re = 25'({1'b0, look_word[31:16]});
      issue_b_im = 25'({1'b0, look_word[15:0]});
    end else if (read_pending[SRAM_LATENCY-1]) begin
      issue_valid = 1'b1;
      issue_op = OP_FORGET;
      issue_shift = {2'b0, factor_word[31:28]};
      issue_a_re = 18'({1'b0, forget_factor});
      issue_b_re = 25'($signed(factor_word[13:0]));
      issue_b_im = 25'($signed(factor_word[27:14]));
    end
  end

  // the delay product of a conversion result goes first, and its gain product follows a clock later
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      gain_issue <= 1'b0;
    end else begin
      gain_issue <= result_valid && result_kind == TAG_CONVERT;
    end
  end

  always_ff @(posedge gclk) begin
    if (result_valid && result_kind == TAG_CONVERT) begin
      magnitude <= 25'(result_x);
      convert_beam <= result_k[1:0];
    end
  end

  // complex multiplier, conj(a) b, over two stages
  logic        stage1_valid;
  logic        stage2_valid;
  logic [2:0]  stage1_op;
  logic [2:0]  stage2_op;
  logic [1:0]  stage1_beam;
  logic [1:0]  stage2_beam;
  logic [2:0]  stage1_k;
  logic [2:0]  stage2_k;
  logic [2:0]  stage3_k;
  logic [5:0]  stage1_shift;
  logic [5:0]  stage2_shift;
  logic [5:0]  stage3_shift;
  logic signed [17:0] operand_a_re;
  logic signed [17:0] operand_a_im;
  logic signed [24:0] operand_b_re;
  logic signed [24:0] operand_b_im;
  logic signed [31:0] partial_low [4];
  logic signed [30:0] partial_high [4];

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= issue_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge gclk) begin
    stage1_op <= issue_op;
    stage1_beam <= issue_beam;
    stage1_k <= issue_k;
    stage1_shift <= issue_shift;
    operand_a_re <= issue_a_re;
    operand_a_im <= issue_a_im;
    operand_b_re <= issue_b_re;
    operand_b_im <= issue_b_im;

    stage2_op <= stage1_op;
    stage2_beam <= stage1_beam;
    stage2_k <= stage1_k;
    stage2_shift <= stage1_shift;
    partial_low[0] <= operand_a_re * $signed({1'b0, operand_b_re[12:0]});
    partial_low[1] <= operand_a_im * $signed({1'b0, operand_b_im[12:0]});
    partial_low[2] <= operand_a_re * $signed({1'b0, operand_b_im[12:0]});
    partial_low[3] <= operand_a_im * $signed({1'b0, operand_b_re[12:0]});
    partial_high[0] <= operand_a_re * $signed(operand_b_re[24:13]);
    partial_high[1] <= operand_a_im * $signed(operand_b_im[24:13]);
    partial_high[2] <= operand_a_re * $signed(operand_b_im[24:13]);
    partial_high[3] <= operand_a_im * $signed(operand_b_re[24:13]);

    stage3_op <= stage2_op;
    stage3_beam <= stage2_beam;
    stage3_k <= stage2_k;
    stage3_shift <= stage2_shift;
    product_re <= (45'(partial_high[0]) <<< 13) + 45'(partial_low[0]) + (45'(partial_high[1]) <<< 13) + 45'(partial_low[1]);
    product_im <= (45'(partial_high[2]) <<< 13) + 45'(partial_low[2]) - (45'(partial_high[3]) <<< 13) - 45'(partial_low[3]);
  end

  // accumulate stage
  logic signed [ACCUMULATOR-1:0] shifted_re;
  logic signed [ACCUMULATOR-1:0] shifted_im;
  logic [3:0][45:0]   norm;
  logic [15:0]        gain_word [4];
  logic signed [31:0] delay_step;
  logic [1:0]         delay_beam;
  logic               delay_step_valid;
  logic               delay_sum_valid;

  assign shifted_re = ACCUMULATOR'(product_re) <<< stage3_shift[4:0];
  assign shifted_im = ACCUMULATOR'(product_im) <<< stage3_shift[4:0];

  logic                          norm_clear;
  logic signed [ACCUMULATOR-1:0] difference_re;
  logic signed [ACCUMULATOR-1:0] difference_im;
  logic [45:0]                   norm_sum;

  assign norm_clear = solving && step == 11'(FORWARD_START - 1);

  // one subtractor and one adder serve the four beams
  assign difference_re = accumulator_re[stage3_beam] - shifted_re;
  assign difference_im = accumulator_im[stage3_beam] - shifted_im;
  assign norm_sum = norm[stage3_beam] + 46'(product_re);

  // each beam's accumulator and norm run on a gate of their own, since the walk gives the beams one clock in turn
  for (genvar b = 0; b < 4; b++) begin : g_beam
    logic accumulator_load;
    logic accumulator_gate_enable;
    logic accumulator_clock;
    logic norm_load;
    logic norm_gate_enable;
    logic norm_clock;

    assign accumulator_load = stage3_valid && (stage3_op == OP_INIT || stage3_op == OP_MAC) && stage3_beam == 2'(b);
    assign accumulator_gate_enable = accumulator_load;
    assign norm_load = norm_clear || (stage3_valid && stage3_op == OP_NORM && stage3_beam == 2'(b));
    assign norm_gate_enable = norm_load;

    nsb_clock_gate u_accumulator_gate (
      .clk     (gclk),
      .enable  (accumulator_gate_enable),
      .scan_en (scan_en),
      .gclk    (accumulator_clock)
    );

    nsb_clock_gate u_norm_gate (
      .clk     (gclk),
      .enable  (norm_gate_enable),
      .scan_en (scan_en),
      .gclk    (norm_clock)
    );

    gate_open_accumulator : assert property (@(posedge clk_core) disable iff (!rst_n)
                                             accumulator_load |-> accumulator_gate_enable);
    gate_open_norm : assert property (@(posedge clk_core) disable iff (!rst_n) norm_load |-> norm_gate_enable);

    always_ff @(posedge accumulator_clock) begin
      if (accumulator_load) begin
        if (stage3_op == OP_INIT) begin
          accumulator_re[b] <= shifted_re;
          accumulator_im[b] <= shifted_im;
        end else begin
          accumulator_re[b] <= difference_re;
          accumulator_im[b] <= difference_im;
        end
      end
    end

    // the clear at the start of the substitution takes precedence
    always_ff @(posedge norm_clock) begin
      if (norm_clear) begin
        norm[b] <= '0;
      end else if (norm_load) begin
        norm[b] <= norm_sum;
      end
    end
  end

  logic gain_load;
  logic gain_gate_enable;
  logic gain_clock;
  logic delay_load;
  logic delay_gate_enable;
  logic delay_clock;
  logic scaled_load;
  logic scaled_gate_enable;
  logic scaled_clock;

  assign gain_load = stage3_valid && stage3_op == OP_GAIN;
  assign gain_gate_enable = gain_load;
  assign delay_load = stage3_valid && stage3_op == OP_DELAY;
  assign delay_gate_enable = delay_load;
  assign scaled_load = stage3_valid && stage3_op == OP_FORGET;
  assign scaled_gate_enable = scaled_load;

  nsb_clock_gate u_gain_gate (
    .clk     (gclk),
    .enable  (gain_gate_enable),
    .scan_en (scan_en),
    .gclk    (gain_clock)
  );

  nsb_clock_gate u_delay_gate (
    .clk     (gclk),
    .enable  (delay_gate_enable),
    .scan_en (scan_en),
    .gclk    (delay_clock)
  );

  nsb_clock_gate u_scaled_gate (
    .clk     (gclk),
    .enable  (scaled_gate_enable),
    .scan_en (scan_en),
    .gclk    (scaled_clock)
  );

  gate_open_gain : assert property (@(posedge clk_core) disable iff (!rst_n) gain_load |-> gain_gate_enable);
  gate_open_delay : assert property (@(posedge clk_core) disable iff (!rst_n) delay_load |-> delay_gate_enable);
  gate_open_scaled : assert property (@(posedge clk_core) disable iff (!rst_n) scaled_load |-> scaled_gate_enable);

  always_ff @(posedge gain_clock) begin
    if (gain_load) begin
      gain_word[stage3_beam] <= gain_of(product_re, stage3_shift);
    end
  end

  always_ff @(posedge delay_clock) begin
    if (delay_load) begin
      delay_step <= 32'(((53'(product_re) <<< 16) + 53'(product_im) + 53'sd131072) >>> 18);
      delay_beam <= stage3_beam;
    end
  end

  always_ff @(posedge scaled_clock) begin
    if (scaled_load) begin
      scaled_re <= W'(scale(product_re, stage3_shift[3:0]));
      scaled_im <= W'(scale(product_im, stage3_shift[3:0]));
    end
  end

  always_ff @(posedge gclk) begin
    if (stage3_valid && stage3_op == OP_PHASE) begin
      theta <= 18'(((product_re <<< 16) + product_im) >>> 14);
    end
  end

  // A gain below SMALL_GAIN also carries its weight in bits 31 to 16 of the gain word, as signed 8-bit Q and I
  // of LSB 2^-12 of the gain times the cordic's gain K. Each beam takes its table values at its conversion result,
  // and one pair of multipliers forms I and Q in the clock after each gain word.
  localparam logic [15:0] SMALL_GAIN = 16'h0400;

  // round(256 K sin(2 pi i / 256)) for i = 0 to 64, K = 39797 / 2^16 the cordic's gain
  localparam logic [7:0] QUARTER_SINE [65] = '{8'd0, 8'd4, 8'd8, 8'd11, 8'd15, 8'd19, 8'd23, 8'd27, 8'd30, 8'd34,
    8'd38, 8'd41, 8'd45, 8'd49, 8'd52, 8'd56, 8'd59, 8'd63, 8'd66, 8'd70, 8'd73, 8'd77, 8'd80, 8'd83, 8'd86, 8'd90,
    8'd93, 8'd96, 8'd99, 8'd102, 8'd104, 8'd107, 8'd110, 8'd113, 8'd115, 8'd118, 8'd120, 8'd123, 8'd125, 8'd127,
    8'd129, 8'd131, 8'd133, 8'd135, 8'd137, 8'd139, 8'd141, 8'd142, 8'd144, 8'd145, 8'd146, 8'd148, 8'd149, 8'd150,
    8'd151, 8'd152, 8'd152, 8'd153, 8'd154, 8'd154, 8'd155, 8'd155, 8'd155, 8'd155, 8'd155};

  function automatic logic signed [8:0] sine_of(input logic [7:0] index);
    logic [7:0] value;
    value = index[6] ? QUARTER_SINE[7'd64 - 7'(index[5:0])] : QUARTER_SINE[7'(index[5:0])];
    return index[7] ? -$signed({1'b0, value}) : $signed({1'b0, value});
  endfunction

  typedef logic signed [8:0] rotation_t;
  rotation_t [3:0]    rotation_re;
  rotation_t [3:0]    rotation_im;
  logic [7:0]         angle_index;
  logic               rotation_load;
  logic               cartesian_load;
  logic [1:0]         cartesian_beam;
  logic [15:0]        cartesian_gain;
  logic signed [19:0] cartesian_re;
  logic signed [19:0] cartesian_im;
  logic [3:0][15:0]   cartesian_word;
  logic               cartesian_gate_enable;
  logic               cartesian_clock;

  // the angle rounded to 1/256 turn
  assign angle_index = 8'((result_z + 18'sd512) >>> 10);
  assign rotation_load = result_valid && result_kind == TAG_CONVERT;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      cartesian_load <= 1'b0;
    end else begin
      cartesian_load <= gain_load;
    end
  end

  always_ff @(posedge gclk) begin
    if (gain_load) begin
      cartesian_beam <= stage3_beam;
    end
  end

  always_comb begin
    cartesian_gain = gain_word[cartesian_beam];
    cartesian_re = $signed({1'b0, cartesian_gain[9:0]}) * $signed(rotation_re[cartesian_beam]);
    cartesian_im = $signed({1'b0, cartesian_gain[9:0]}) * $signed(rotation_im[cartesian_beam]);
  end

  assign cartesian_gate_enable = rotation_load || cartesian_load;

  nsb_clock_gate u_cartesian_gate (
    .clk     (gclk),
    .enable  (cartesian_gate_enable),
    .scan_en (scan_en),
    .gclk    (cartesian_clock)
  );

  gate_open_cartesian : assert property (@(posedge clk_core) disable iff (!rst_n)
                                         (rotation_load || cartesian_load) |-> cartesian_gate_enable);

  // 256 K exp(-j 2 pi angle), with -sin as the sine half a turn on
  always_ff @(posedge cartesian_clock) begin
    for (int beam = 0; beam < 4; beam++) begin
      if (rotation_load && result_k[1:0] == 2'(beam)) begin
        rotation_re[beam] <= sine_of(angle_index + 8'd64);
        rotation_im[beam] <= sine_of(angle_index + 8'd128);
      end
      if (cartesian_load && cartesian_beam == 2'(beam)) begin
        if (cartesian_gain < SMALL_GAIN) begin
          cartesian_word[beam] <= {8'((cartesian_im + 20'sd1024) >>> 11), 8'((cartesian_re + 20'sd1024) >>> 11)};
        end else begin
          cartesian_word[beam] <= '0;
        end
      end
    end
  end

  // the delay sum waits a clock more for its look delay
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      delay_step_valid <= 1'b0;
      delay_sum_valid <= 1'b0;
    end else begin
      delay_step_valid <= stage3_valid && stage3_op == OP_DELAY;
      delay_sum_valid <= delay_step_valid;
    end
  end

  // divider
  logic        divide_start;
  logic [33:0] divide_dividend;
  logic [17:0] divide_divisor;
  logic        divide_busy;
  logic        divide_busy_last;
  logic [33:0] quotient;
  logic [1:0]  divide_use;
  logic [3:0]  divide_index;
  logic [1:0]  divide_use_next;
  logic [3:0]  divide_index_next;
  logic        divide_done;
  logic [31:0] period_value;
  logic [17:0] period_frequency;

  logic divider_load;
  logic divider_gate_enable;
  logic divider_clock;

  assign divider_load = divide_start || divide_busy;
  assign divider_gate_enable = divider_load;

  nsb_clock_gate u_divider_gate (
    .clk     (gclk),
    .enable  (divider_gate_enable),
    .scan_en (scan_en),
    .gclk    (divider_clock)
  );

  gate_open_divider : assert property (@(posedge clk_core) disable iff (!rst_n) divider_load |-> divider_gate_enable);

  nsb_divider u_divider (
    .clk      (divider_clock),
    .rst_n    (rst_n),
    .start    (divide_start),
    .dividend (divide_dividend),
    .divisor  (divide_divisor),
    .busy     (divide_busy),
    .quotient (quotient)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      divide_busy_last <= 1'b0;
    end else begin
      divide_busy_last <= divide_busy;
    end
  end

  assign divide_done = divide_busy_last && !divide_busy;

  // a diagonal's reciprocal is written one clock after its division ends, an even column clock where u_factor0 is
  // free; a norm's follows the next division at once, so it is written as it ends
  logic diagonal_done;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      diagonal_done <= 1'b0;
    end else begin
      diagonal_done <= solving && divide_done && divide_use == DIVIDE_RECIPROCAL;
    end
  end

  assign reciprocal_write = diagonal_done || (solving && divide_done && divide_use == DIVIDE_NORM);

  assign reciprocal_write_address = reciprocal_address(divide_use == DIVIDE_NORM ? {2'b10, divide_index[1:0]}
                                                                                : {1'b0, divide_index[2:0]});
  assign reciprocal_write_word = {divide_shift, quotient[16:0]};
  assign period_value = quotient[33:32] != 2'd0 ? 32'hFFFFFFFF : quotient[31:0];

  // normalized diagonal and norm for their reciprocals
  logic [13:0] diagonal_mantissa;
  logic [3:0]  mantissa_length;
  logic [16:0] diagonal_normal;
  logic [5:0]  norm_length;
  logic [16:0] norm_normal;
  logic [3:0]  norm_index;
  logic        sequence_active;
  logic [4:0]  sequence_time;
  logic [4:0]  sequence_index;

  assign diagonal_mantissa = pack_word[13:0];
  assign norm_index = {2'd0, sequence_index[1:0]};

  // sixteen periods, then the four norms, one division every 18 clocks
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sequence_active <= 1'b0;
      sequence_time <= '0;
      sequence_index <= '0;
    end else if (solving && step == 11'(PERIOD_START - 1)) begin
      sequence_active <= 1'b1;
      sequence_time <= '0;
      sequence_index <= '0;
    end else if (sequence_active) begin
      sequence_time <= sequence_time + 5'd1;
      if (sequence_time == 5'd17) begin
        sequence_time <= '0;
        sequence_index <= sequence_index + 5'd1;
        if (sequence_index == 5'd19) begin
          sequence_active <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    mantissa_length = '0;
    for (int i = 0; i < 14; i++) begin
      if (diagonal_mantissa[i]) begin
        mantissa_length = 4'(i + 1);
      end
    end
    norm_length = '0;
    for (int i = 0; i < 46; i++) begin
      if (norm[norm_index[1:0]][i]) begin
        norm_length = 6'(i + 1);
      end
    end
  end

  always_comb begin
    // the exponent of a factor word does not change its normalized mantissa
    if (diagonal_mantissa == '0) begin
      diagonal_normal = 17'h10000;
    end else begin
      diagonal_normal = 17'({3'd0, diagonal_mantissa} << (5'd17 - {1'b0, mantissa_length}));
    end
    if (norm_length >= 6'd17) begin
      norm_normal = 17'(norm[norm_index[1:0]] >> (norm_length - 6'd17));
    end else begin
      norm_normal = 17'(norm[norm_index[1:0]] << (6'd17 - (norm_length == 6'd0 ? 6'd1 : norm_length)));
    end
  end

  always_comb begin
    divide_start = 1'b0;
    divide_dividend = '0;
    divide_divisor = '0;
    divide_use_next = DIVIDE_PERIOD;
    divide_index_next = '0;
    period_frequency = {1'b0, carrier_bin};
    if (init_writing && (init_time == 6'd0 || init_time == 6'd22)) begin
      period_frequency = {1'b0, carrier_bin} + {9'd0, init_block, init_time == 6'd22, 4'd0};
      divide_start = 1'b1;
      divide_dividend = 34'(1) << 32 | 34'(period_frequency >> 1);
      divide_divisor = period_frequency;
    end
    if (solving && loading_pass && qr_active && column_time == 5'd27) begin
      divide_start = 1'b1;
      divide_dividend = (34'(1) << 32) | 34'(diagonal_normal >> 1);
      divide_divisor = {1'b0, diagonal_normal};
      divide_use_next = DIVIDE_RECIPROCAL;
      divide_index_next = {1'b0, k_column};
    end
    if (sequence_active && sequence_time == 5'd0 && !sequence_index[4]) begin
      period_frequency = {1'b0, carrier_bin} + {10'd0, sequence_index[3:0], 4'd0};
      divide_start = 1'b1;
      divide_dividend = 34'(1) << 32 | 34'(period_frequency >> 1);
      divide_divisor = period_frequency;
      divide_index_next = sequence_index[3:0];
    end
    if (sequence_active && sequence_time == 5'd0 && sequence_index[4]) begin
      divide_start = 1'b1;
      divide_dividend = (34'(1) << 33) - 34'd1;
      divide_divisor = {1'b0, norm_normal};
      divide_use_next = DIVIDE_NORM;
      divide_index_next = norm_index;
    end
  end

  always_ff @(posedge gclk) begin
    if (divide_start) begin
      divide_use <= divide_use_next;
      divide_index <= divide_index_next;
      if (divide_use_next == DIVIDE_RECIPROCAL) begin
        divide_shift <= diagonal_mantissa == '0 ? 6'd0 : {2'b0, mantissa_length} - 6'd1 + {2'b0, pack_word[31:28]};
      end
      if (divide_use_next == DIVIDE_NORM) begin
        divide_shift <= norm_length == 6'd0 ? 6'd1 : norm_length;
      end
    end
    if (divide_done && solving) begin
      case (divide_use)
        DIVIDE_PERIOD: begin
          if (divide_index == pilot) begin
            pilot_period <= period_value;
          end
        end
      endcase
    end
  end

  // partition writes: pilot_wr_data collects the four delay words of an element before their write, which
  // the gain word follows a clock later
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      pilot_wr_valid <= 1'b0;
      pilot_done <= 1'b0;
    end else begin
      pilot_wr_valid <= 1'b0;
      pilot_done <= 1'b0;
      if (init_writing && ((init_time >= 6'd6 && init_time <= 6'd38) || init_time == 6'd40)) begin
        pilot_wr_valid <= 1'b1;
      end
      if (init_end) begin
        pilot_done <= 1'b1;
      end
      if (solving && divide_done && divide_use == DIVIDE_PERIOD && write_periods) begin
        pilot_wr_valid <= 1'b1;
      end
      if (convert_active && !hold && convert_time >= 7'd23 && convert_time[2:0] == 3'd7) begin
        pilot_wr_valid <= 1'b1;
      end
      if (convert_active && !hold && convert_time >= 7'd24 && convert_time[2:0] == 3'd0) begin
        pilot_wr_valid <= 1'b1;
      end
      if (solve_end) begin
        pilot_done <= 1'b1;
      end
    end
  end

  logic [3:0] init_pilot;
  logic [1:0] init_beam;
  logic [2:0] convert_element;

  assign init_pilot = init_time < 6'd23 ? 4'(init_time - 6'd6) : 4'(init_time - 6'd23);
  assign init_beam = 2'(init_time - 6'd3);
  assign convert_element = 3'((convert_time - 7'd23) >> 3);

  logic pilot_data_load;
  logic pilot_data_gate_enable;
  logic pilot_data_clock;

  assign pilot_data_load = (init_writing && ((init_time >= 6'd3 && init_time <= 6'd6)
                                             || (init_time >= 6'd22 && init_time <= 6'd38) || init_time == 6'd40))
                           || (solving && divide_done && divide_use == DIVIDE_PERIOD)
                           || delay_sum_valid
                           || (convert_active && convert_time >= 7'd24 && convert_time[2:0] == 3'd0);
  assign pilot_data_gate_enable = pilot_data_load;

  nsb_clock_gate u_pilot_data_gate (
    .clk     (clk_core),
    .enable  (pilot_data_gate_enable),
    .scan_en (scan_en),
    .gclk    (pilot_data_clock)
  );

  gate_open_pilot_data : assert property (@(posedge clk_core) disable iff (!rst_n)
                                          pilot_data_load |-> pilot_data_gate_enable);

  always_ff @(posedge clk_core) begin
    if (init_writing) begin
      if (init_time == 6'd22 || init_time == 6'd40) begin
        pilot_wr_addr <= {5'b10000, init_block, init_time == 6'd40};
      end else if (init_time >= 6'd6 && init_time <= 6'd38) begin
        pilot_wr_addr <= {1'b0, init_pilot, init_block, init_time < 6'd22};
      end
    end
    if (solving && divide_done && divide_use == DIVIDE_PERIOD) begin
      pilot_wr_addr <= {5'b10000, divide_index};
    end
    if (convert_active && convert_time >= 7'd23 && convert_time[2:0] == 3'd7) begin
      pilot_wr_addr <= {1'b0, pilot, convert_element, 1'b1};
    end
    if (convert_active && convert_time >= 7'd24 && convert_time[2:0] == 3'd0) begin
      pilot_wr_addr <= {1'b0, pilot, convert_element, 1'b0};
    end
  end

  always_ff @(posedge pilot_data_clock) begin
    if (init_writing) begin
      for (int beam = 0; beam < 4; beam++) begin
        if (init_time >= 6'd3 && init_time <= 6'd6 && init_beam == 2'(beam)) begin
          pilot_wr_data[32*beam+:32] <= post_reset ? 32'd0 : look_word;
        end
      end
      if (init_time == 6'd22 || init_time == 6'd40) begin
        pilot_wr_data <= {4{period_value}};
      end else if (init_time >= 6'd23 && init_time <= 6'd38) begin
        pilot_wr_data <= {4{16'd0, 16'h1000}};
      end
    end
    if (solving && divide_done && divide_use == DIVIDE_PERIOD) begin
      pilot_wr_data <= {4{period_value}};
    end
    // constant slices per beam, since one elaboration kept only the slice of beam 0 from an indexed write
    for (int beam = 0; beam < 4; beam++) begin
      if (delay_sum_valid && delay_beam == 2'(beam)) begin
        pilot_wr_data[32*beam+:32] <= look_word + delay_step;
      end
    end
    if (convert_active && convert_time >= 7'd24 && convert_time[2:0] == 3'd0) begin
      pilot_wr_data <= {cartesian_word[3], gain_word[3], cartesian_word[2], gain_word[2], cartesian_word[1],
                        gain_word[1], cartesian_word[0], gain_word[0]};
    end
  end

endmodule
