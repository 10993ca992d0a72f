module nsb_egress (
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         core_write_enable,
  input  logic         clk_link,
  input  logic         rst_link_n,
  input  logic         scan_en,
  input  logic         scan_mode,

  input  logic         bin_ready,
  input  logic         beam_valid,
  input  logic         beam_sof,
  input  logic [127:0] beam_data,

  input  logic         response_valid,
  input  logic [15:0]  response_address,
  input  logic [31:0]  response_value,
  output logic         response_busy,

  output logic         beam_write,
  output logic         output_overflow,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [1:0]   m_axis_tuser,
  output logic         m_axis_tlast
);

  localparam int WORD_BITS = 131;
  localparam int RESPONSE_USED_LIMIT = 8;

  logic                 write_rst_n;
  logic                 link_rst_n;
  logic                 write_side_rst_n;
  logic [7:0]           ready_delay;
  logic [7:0]           bin_count;
  logic                 pack_valid;
  logic                 pack_sof;
  logic                 pack_last;
  logic                 pack_ready;
  logic [127:0]         pack_data;
  logic                 hold_valid;
  logic [15:0]          hold_address;
  logic [31:0]          hold_value;
  logic                 write_open;
  logic                 streaming;
  logic                 frame_wanted;
  logic                 full;
  logic                 response_room;
  logic                 response_write;
  logic                 fifo_write;
  logic [WORD_BITS-1:0] write_word;
  logic [15:0][WORD_BITS-1:0] fifo_memory;
  logic [4:0]           write_pointer;
  logic [4:0]           write_gray;
  logic [4:0]           read_gray_synced;
  logic [4:0]           read_pointer_synced;
  logic [4:0]           used;
  logic [4:0]           read_pointer;
  logic [4:0]           read_gray;
  logic [4:0]           write_gray_synced;
  logic                 empty;
  logic                 load_output;
  logic                 pack_gate_enable;
  logic                 hold_gate_enable;
  logic                 output_gate_enable;
  logic                 clk_pack;
  logic                 clk_hold;
  logic                 clk_output;

  // link reset, applied at once on both sides and released by each side's synchronizer
  nsb_reset_sync u_link_reset (.clk(clk_link), .rst_n_in(rst_link_n), .scan_mode(scan_mode), .rst_n_out(link_rst_n));
  nsb_reset_sync u_write_reset (.clk(clk_core), .rst_n_in(rst_link_n), .scan_mode(scan_mode), .rst_n_out(write_rst_n));

  assign write_side_rst_n = core_rst_n && write_rst_n;

  // frame number check delayed to the partitions' output
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready_delay <= 8'd0;
    end else begin
      ready_delay <= {ready_delay[6:0], bin_ready};
    end
  end

  // beam packing
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pack_valid <= 1'b0;
      pack_sof <= 1'b0;
      pack_last <= 1'b0;
      pack_ready <= 1'b0;
      bin_count <= 8'd0;
    end else begin
      pack_valid <= beam_valid;
      if (beam_valid) begin
        pack_sof <= beam_sof;
        pack_last <= !beam_sof && (bin_count == 8'd254);
        pack_ready <= ready_delay[7];
        bin_count <= beam_sof ? 8'd0 : bin_count + 8'd1;
      end
    end
  end

  assign pack_gate_enable = beam_valid;

  nsb_clock_gate u_gate_pack (.clk(clk_core), .enable(pack_gate_enable), .scan_en(scan_en), .gclk(clk_pack));

  gate_open_pack : assert property (@(posedge clk_core) disable iff (!core_rst_n) beam_valid |-> pack_gate_enable);

  always_ff @(posedge clk_pack) begin
    if (beam_valid) begin
      pack_data <= beam_data;
    end
  end

  // read response waiting for a free cycle
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hold_valid <= 1'b0;
    end else if (response_valid) begin
      hold_valid <= 1'b1;
    end else if (response_write) begin
      hold_valid <= 1'b0;
    end
  end

  assign hold_gate_enable = response_valid;

  nsb_clock_gate u_gate_hold (.clk(clk_core), .enable(hold_gate_enable), .scan_en(scan_en), .gclk(clk_hold));

  gate_open_hold : assert property (@(posedge clk_core) disable iff (!core_rst_n) response_valid |-> hold_gate_enable);

  always_ff @(posedge clk_hold) begin
    if (response_valid) begin
      hold_address <= response_address;
      hold_value <= response_value;
    end
  end

  assign response_busy = hold_valid;

  // write side
  assign used = write_pointer - read_pointer_synced;
  assign full = used[4];
  assign response_room = used < 5'(RESPONSE_USED_LIMIT);
  assign frame_wanted = pack_sof ? pack_ready : streaming;
  assign beam_write = pack_valid && frame_wanted && !full && write_open && core_write_enable;
  assign response_write = hold_valid && !pack_valid && response_room && write_open && core_write_enable;
  assign fifo_write = beam_write || response_write;

  always_comb begin
    if (pack_valid) begin
      write_word = {pack_last, 1'b0, pack_sof, pack_data};
    end else begin
      write_word = {3'b010, 80'd0, hold_address, hold_value};
    end
  end

  always_ff @(posedge clk_core or negedge write_side_rst_n) begin
    if (!write_side_rst_n) begin
      write_open <= 1'b0;
      streaming <= 1'b0;
      output_overflow <= 1'b0;
    end else begin
      write_open <= 1'b1;
      output_overflow <= pack_valid && frame_wanted && full && write_open;
      if (pack_valid) begin
        streaming <= frame_wanted && !full && write_open && core_write_enable;
      end
    end
  end

  // the write pointer is cleared only by the link reset, so that a core reset lets written words drain
  always_ff @(posedge clk_core or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= 5'd0;
      write_gray <= 5'd0;
    end else begin
      if (fifo_write) begin
        write_pointer <= write_pointer + 5'd1;
        write_gray <= (write_pointer + 5'd1) ^ ((write_pointer + 5'd1) >> 1);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      read_pointer_synced[i] = ^(read_gray_synced >> i);
    end
  end

  // One gate for each entry, open only for the write to it. The packed array keeps the entries sixteen plain
  // registers, where an unpacked one would read as one memory with sixteen write clocks.
  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic entry_write;
    logic entry_gate_enable;
    logic clk_entry;

    assign entry_write = fifo_write && (write_pointer[3:0] == 4'(i));
    assign entry_gate_enable = entry_write;

    nsb_clock_gate u_gate (.clk(clk_core), .enable(entry_gate_enable), .scan_en(scan_en), .gclk(clk_entry));

    gate_open_entry : assert property (@(posedge clk_core) disable iff (!write_side_rst_n) entry_write |-> entry_gate_enable);

    always_ff @(posedge clk_entry) begin
      if (entry_write) begin
        fifo_memory[i] <= write_word;
      end
    end
  end

  nsb_sync #(.WIDTH(5)) u_read_sync (.clk(clk_core), .rst_n(write_rst_n), .d(read_gray), .q(read_gray_synced));

  // read side and output register at the east end
  nsb_sync #(.WIDTH(5)) u_write_sync (.clk(clk_link), .rst_n(link_rst_n), .d(write_gray), .q(write_gray_synced));

  assign empty = read_gray == write_gray_synced;
  assign load_output = !empty && (!m_axis_tvalid || m_axis_tready);

  always_ff @(posedge clk_link or negedge link_rst_n) begin
    if (!link_rst_n) begin
      read_pointer <= 5'd0;
      read_gray <= 5'd0;
      m_axis_tvalid <= 1'b0;
    end else if (load_output) begin
      read_pointer <= read_pointer + 5'd1;
      read_gray <= (read_pointer + 5'd1) ^ ((read_pointer + 5'd1) >> 1);
      m_axis_tvalid <= 1'b1;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  // output word, clocked only when a word is loaded
  assign output_gate_enable = load_output;

  nsb_clock_gate u_gate_output (.clk(clk_link), .enable(output_gate_enable), .scan_en(scan_en), .gclk(clk_output));

  gate_open_output : assert property (@(posedge clk_link) disable iff (!link_rst_n) load_output |-> output_gate_enable);

  always_ff @(posedge clk_output or negedge link_rst_n) begin
    if (!link_rst_n) begin
      m_axis_tdata <= 128'd0;
      m_axis_tuser <= 2'd0;
      m_axis_tlast <= 1'b0;
    end else if (load_output) begin
      {m_axis_tlast, m_axis_tuser, m_axis_tdata} <= fifo_memory[read_pointer[3:0]];
    end
  end

endmodule
