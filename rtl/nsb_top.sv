module nsb_top (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_link,
  input  logic         rst_link_n,

  input  logic         s_axis_tvalid,
  input  logic [159:0] s_axis_tdata,
  input  logic [2:0]   s_axis_tuser,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [1:0]   m_axis_tuser,
  output logic         m_axis_tlast,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [40:0]  scan_in,
  output logic [40:0]  scan_out
);

  localparam int BIN_TO_FIFO_CLOCKS = 11;
  localparam int BIN_TO_FIFO_LIMIT = 13;

  logic         core_sampled;
  logic         core_reset_q;
  logic         core_write_enable;
  logic         core_rst_n;

  logic         bin_taken;
  logic         bin_valid;
  logic         bin_sof;
  logic         bin_pilot;
  logic [159:0] bin_data;
  logic         bin_ready;
  logic         sof_pulse;
  logic         frame_parity;
  logic         frame_ready;
  logic         capture_valid;
  logic [3:0]   capture_pilot;
  logic         capture_slot;
  logic         config_write;
  logic         config_read;
  logic [15:0]  config_address;
  logic [31:0]  config_data;
  logic         frame_fault;
  logic         pilot_fault;
  logic         spacing_fault;

  logic         output_overflow;
  logic         slot_start;
  logic         reinit_pending;
  logic         carrier_changed;
  logic         look_changed;
  logic         hold;
  logic [15:0]  forget;
  logic [15:0]  load_init;
  logic [15:0]  load_step;
  logic [16:0]  carrier_bin;
  logic [4:0]   look_index;
  logic [31:0]  look_delay;
  logic [15:0]  solve_count;
  logic [10:0]  solve_clocks;
  logic         solved;
  logic         response_busy;
  logic         response_valid;
  logic [15:0]  response_address;
  logic [31:0]  response_value;

  logic         snap_rd_req;
  logic         snap_rd_slot;
  logic [3:0]   snap_rd_pilot;
  logic [2:0]   snap_rd_word;
  logic         snap_rd_grant;
  logic         snap_rd_valid;
  logic [31:0]  snap_rd_data;

  logic         pilot_wr_valid;
  logic [8:0]   pilot_wr_addr;
  logic [127:0] pilot_wr_data;
  logic         pilot_done;

  logic [3:0]   beam_valid;
  logic [3:0]   beam_sof;
  logic [127:0] beam_data;
  logic [15:0]  beam_status;
  logic         beam_write;

  // core reset: sampled, then applied from a register one clock after FIFO writes stop
  nsb_sync #(.WIDTH(1)) u_core_reset_sync (.clk(clk_core), .rst_n(1'b1), .d(rst_core_n), .q(core_sampled));

  always_ff @(posedge clk_core) begin
    core_reset_q <= core_sampled;
  end

  assign core_write_enable = scan_mode ? rst_core_n : core_sampled;
  assign core_rst_n = scan_mode ? rst_core_n : core_reset_q;

  nsb_ingress u_ingress (
    .clk_core       (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .bin_taken      (bin_taken),
    .bin_valid      (bin_valid),
    .bin_sof        (bin_sof),
    .bin_pilot      (bin_pilot),
    .bin_data       (bin_data),
    .bin_ready      (bin_ready),
    .sof_pulse      (sof_pulse),
    .frame_parity   (frame_parity),
    .frame_ready    (frame_ready),
    .capture_valid  (capture_valid),
    .capture_pilot  (capture_pilot),
    .capture_slot   (capture_slot),
    .config_write   (config_write),
    .config_read    (config_read),
    .config_address (config_address),
    .config_data    (config_data),
    .frame_fault    (frame_fault),
    .pilot_fault    (pilot_fault),
    .spacing_fault  (spacing_fault)
  );

  nsb_config u_config (
    .clk_core         (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .config_write     (config_write),
    .config_read      (config_read),
    .config_address   (config_address),
    .config_data      (config_data),
    .frame_fault      (frame_fault),
    .pilot_fault      (pilot_fault),
    .spacing_fault    (spacing_fault),
    .output_overflow  (output_overflow),
    .beam_status      (beam_status),
    .solve_count      (solve_count),
    .solve_clocks     (solve_clocks),
    .solved           (solved),
    .slot_start       (slot_start),
    .reinit_pending   (reinit_pending),
    .carrier_changed  (carrier_changed),
    .look_changed     (look_changed),
    .forget           (forget),
    .load_init        (load_init),
    .load_step        (load_step),
    .carrier_bin      (carrier_bin),
    .hold             (hold),
    .look_index       (look_index),
    .look_delay       (look_delay),
    .response_busy    (response_busy),
    .response_valid   (response_valid),
    .response_address (response_address),
    .response_value   (response_value)
  );

  nsb_capture u_capture (
    .clk_core      (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .capture_valid (capture_valid),
    .capture_pilot (capture_pilot),
    .capture_slot  (capture_slot),
    .bin_data      (bin_data),
    .snap_rd_req   (snap_rd_req),
    .snap_rd_slot  (snap_rd_slot),
    .snap_rd_pilot (snap_rd_pilot),
    .snap_rd_word  (snap_rd_word),
    .snap_rd_grant (snap_rd_grant),
    .snap_rd_valid (snap_rd_valid),
    .snap_rd_data  (snap_rd_data)
  );

  nsb_solver u_solver (
    .clk_core        (clk_core),
    .rst_n           (core_rst_n),
    .reset_port_n    (rst_core_n),
    .scan_en         (scan_en),
    .sof_pulse       (sof_pulse),
    .frame_parity    (frame_parity),
    .frame_ready     (frame_ready),
    .forget          (forget),
    .load_init       (load_init),
    .load_step       (load_step),
    .carrier_bin     (carrier_bin),
    .look_index      (look_index),
    .look_delay      (look_delay),
    .reinit_pending  (reinit_pending),
    .slot_start      (slot_start),
    .carrier_changed (carrier_changed),
    .look_changed    (look_changed),
    .hold            (hold),
    .snap_rd_req     (snap_rd_req),
    .snap_rd_slot    (snap_rd_slot),
    .snap_rd_pilot   (snap_rd_pilot),
    .snap_rd_word    (snap_rd_word),
    .snap_rd_grant   (snap_rd_grant),
    .snap_rd_valid   (snap_rd_valid),
    .snap_rd_data    (snap_rd_data),
    .pilot_wr_valid  (pilot_wr_valid),
    .pilot_wr_addr   (pilot_wr_addr),
    .pilot_wr_data   (pilot_wr_data),
    .pilot_done      (pilot_done),
    .solve_count     (solve_count),
    .solve_clocks    (solve_clocks),
    .solved          (solved),
    .init_done       ()
  );

  // partitions, two north and two south of the band
  nsb_beam u_beam0 (
    .clk_core       (clk_core),
    .rst_core_n     (core_rst_n),
    .bin_valid      (bin_valid),
    .bin_sof        (bin_sof),
    .bin_pilot      (bin_pilot),
    .bin_data       (bin_data),
    .pilot_wr_valid (pilot_wr_valid),
    .pilot_wr_addr  (pilot_wr_addr),
    .pilot_wr_data  (pilot_wr_data[31:0]),
    .pilot_done     (pilot_done),
    .carrier_bin    (carrier_bin),
    .beam_valid     (beam_valid[0]),
    .beam_sof       (beam_sof[0]),
    .beam_data      (beam_data[31:0]),
    .beam_status    (beam_status[3:0]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0])
  );

  nsb_beam u_beam1 (
    .clk_core       (clk_core),
    .rst_core_n     (core_rst_n),
    .bin_valid      (bin_valid),
    .bin_sof        (bin_sof),
    .bin_pilot      (bin_pilot),
    .bin_data       (bin_data),
    .pilot_wr_valid (pilot_wr_valid),
    .pilot_wr_addr  (pilot_wr_addr),
    .pilot_wr_data  (pilot_wr_data[63:32]),
    .pilot_done     (pilot_done),
    .carrier_bin    (carrier_bin),
    .beam_valid     (beam_valid[1]),
    .beam_sof       (beam_sof[1]),
    .beam_data      (beam_data[63:32]),
    .beam_status    (beam_status[7:4]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8])
  );

  nsb_beam u_beam2 (
    .clk_core       (clk_core),
    .rst_core_n     (core_rst_n),
    .bin_valid      (bin_valid),
    .bin_sof        (bin_sof),
    .bin_pilot      (bin_pilot),
    .bin_data       (bin_data),
    .pilot_wr_valid (pilot_wr_valid),
    .pilot_wr_addr  (pilot_wr_addr),
    .pilot_wr_data  (pilot_wr_data[95:64]),
    .pilot_done     (pilot_done),
    .carrier_bin    (carrier_bin),
    .beam_valid     (beam_valid[2]),
    .beam_sof       (beam_sof[2]),
    .beam_data      (beam_data[95:64]),
    .beam_status    (beam_status[11:8]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16])
  );

  nsb_beam u_beam3 (
    .clk_core       (clk_core),
    .rst_core_n     (core_rst_n),
    .bin_valid      (bin_valid),
    .bin_sof        (bin_sof),
    .bin_pilot      (bin_pilot),
    .bin_data       (bin_data),
    .pilot_wr_valid (pilot_wr_valid),
    .pilot_wr_addr  (pilot_wr_addr),
    .pilot_wr_data  (pilot_wr_data[127:96]),
    .pilot_done     (pilot_done),
    .carrier_bin    (carrier_bin),
    .beam_valid     (beam_valid[3]),
    .beam_sof       (beam_sof[3]),
    .beam_data      (beam_data[127:96]),
    .beam_status    (beam_status[15:12]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24])
  );

  nsb_egress u_egress (
    .clk_core          (clk_core),
    .core_rst_n        (core_rst_n),
    .core_write_enable (core_write_enable),
    .clk_link          (clk_link),
    .rst_link_n        (rst_link_n),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .bin_ready         (bin_ready),
    .beam_valid        (beam_valid[0]),
    .beam_sof          (beam_sof[0]),
    .beam_data         (beam_data),
    .response_valid    (response_valid),
    .response_address  (response_address),
    .response_value    (response_value),
    .response_busy     (response_busy),
    .beam_write        (beam_write),
    .output_overflow   (output_overflow),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tuser      (m_axis_tuser),
    .m_axis_tlast      (m_axis_tlast)
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[40:32] = 9'd0;

  // bin to FIFO latency: bin_taken is high in the clock after the input register takes the beat,
  // and beam_write in the clock before the FIFO write edge, hence one clock less between them
  latency_within_limit : assert property (
    @(posedge clk_core) BIN_TO_FIFO_CLOCKS <= BIN_TO_FIFO_LIMIT
  );

  latency_held : assert property (
    @(posedge clk_core) disable iff (core_rst_n !== 1'b1 || rst_core_n !== 1'b1)
    beam_write |-> $past(bin_taken, BIN_TO_FIFO_CLOCKS - 1)
  );

  // the partitions' outputs are undefined after a random power-up until the core reset register has taken the
  // port's reset, so the check also waits for the port
  partitions_agree : assert property (
    @(posedge clk_core) disable iff (core_rst_n !== 1'b1 || rst_core_n !== 1'b1)
    (beam_valid == {4{beam_valid[0]}}) && (!beam_valid[0] || (beam_sof == {4{beam_sof[0]}}))
  );

endmodule
