module nsb_beam #(
  parameter int LANES = 4
) (
  input  logic         clk_core,
  input  logic         rst_core_n,

  input  logic         bin_valid,
  input  logic         bin_sof,
  input  logic         bin_pilot,
  input  logic [159:0] bin_data,

  input  logic         pilot_wr_valid,
  input  logic [8:0]   pilot_wr_addr,
  input  logic [31:0]  pilot_wr_data,
  input  logic         pilot_done,
  input  logic [16:0]  carrier_bin,

  output logic         beam_valid,
  output logic         beam_sof,
  output logic [31:0]  beam_data,
  output logic [3:0]   beam_status,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int PHASE_LATENCY = 6;

  // bin_pilot and scan_mode are not used by the partition
  assign scan_out = '0;

  // fit of the pilot store into the inactive bank
  logic        store_read;
  logic [7:0]  store_address;
  logic [31:0] store_data;
  logic [3:0]  period_index;
  logic [20:0] period;
  logic        fit_busy;
  logic        fit_write;
  logic [7:0]  fit_address;
  logic [63:0] fit_data;
  logic        fit_overrun;

  nsb_pilot_store u_pilot_store (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .write_valid    (pilot_wr_valid),
    .write_address  (pilot_wr_addr),
    .write_data     (pilot_wr_data),
    .read           (store_read),
    .read_address   (store_address),
    .read_data      (store_data),
    .period_index   (period_index),
    .period         (period)
  );

  nsb_fit u_fit (
    .clk_core       (clk_core),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .pilot_done     (pilot_done),
    .store_read     (store_read),
    .store_address  (store_address),
    .store_data     (store_data),
    .period_index   (period_index),
    .period         (period),
    .busy           (fit_busy),
    .write          (fit_write),
    .write_address  (fit_address),
    .write_data     (fit_data),
    .overrun        (fit_overrun)
  );

  // coefficient banks
  logic        bank_read;
  logic [7:0]  bank_address;
  logic [63:0] bank_data;
  logic        wrap;
  logic        bank_ready;
  logic        bank_in_use;

  nsb_coef_bank u_coef_bank (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .fit_busy       (fit_busy),
    .fit_write      (fit_write),
    .fit_address    (fit_address),
    .fit_data       (fit_data),
    .read           (bank_read),
    .read_address   (bank_address),
    .read_data      (bank_data),
    .wrap           (wrap),
    .ready          (bank_ready),
    .in_use         (bank_in_use)
  );

  // weight path, stopped by its clock gate while its last stage holds a weight that is not taken; the last
  // two stages hold both passes of the next bin
  logic                  weight_enable;
  logic                  weight_clk;
  logic                  restart;
  logic                  generator_waiting;
  logic                  generated_valid;
  logic [16:0]           generated_frequency;
  logic [LANES-1:0]      generated_cartesian;
  logic [LANES*15-1:0]   generated_gain;
  logic [LANES*32-1:0]   generated_delay;
  logic [PHASE_LATENCY-1:0] phase_valid;
  logic [LANES*30-1:0]   weight;
  logic                  weight_full;
  logic                  weight_pop;

  assign weight_full = phase_valid[PHASE_LATENCY-1] & ~weight_pop;
  assign weight_enable = restart | (bank_in_use & ~weight_full & ~generator_waiting);

  nsb_clock_gate u_weight_gate (
    .clk      (clk_core),
    .enable   (weight_enable || !rst_core_n),
    .scan_en  (scan_en),
    .gclk     (weight_clk)
  );

`ifndef SYNTHESIS
  gate_reset_weight : assert property (@(posedge clk_core) !rst_core_n |-> u_weight_gate.enable);
`endif

  nsb_interp #(.LANES(LANES)) u_interp (
    .clk_core       (clk_core),
    .weight_clk     (weight_clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .enable         (weight_enable),
    .restart        (restart),
    .carrier_bin    (carrier_bin),
    .bank_ready     (bank_ready),
    .bank_in_use    (bank_in_use),
    .bank_read      (bank_read),
    .bank_address   (bank_address),
    .bank_data      (bank_data),
    .wrap           (wrap),
    .waiting        (generator_waiting),
    .out_valid      (generated_valid),
    .out_frequency  (generated_frequency),
    .out_cartesian  (generated_cartesian),
    .out_gain       (generated_gain),
    .out_delay      (generated_delay)
  );

  for (genvar j = 0; j < LANES; j++) begin : g_phase
    logic quadrature_enable;
    logic quadrature_clk;

    // the weight path's clock in the clocks that put out a weight on I and Q
    assign quadrature_enable = weight_enable & generated_cartesian[j];

    nsb_clock_gate u_quadrature_gate (
      .clk      (clk_core),
      .enable   (quadrature_enable),
      .scan_en  (scan_en),
      .gclk     (quadrature_clk)
    );

    gate_open_quadrature : assert property (@(posedge clk_core) disable iff (!rst_core_n)
                                            weight_enable && generated_cartesian[j] |-> u_quadrature_gate.enable);

    nsb_phase u_phase (
      .clk            (weight_clk),
      .quadrature_clk (quadrature_clk),
      .frequency      (generated_frequency),
      .cartesian      (generated_cartesian[j]),
      .gain           (generated_gain[15*j +: 15]),
      .delay          (generated_delay[32*j +: 32]),
      .weight         (weight[30*j +: 30])
    );
  end

  always_ff @(posedge weight_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phase_valid <= '0;
    end else if (restart) begin
      phase_valid <= '0;
    end else begin
      phase_valid <= {phase_valid[PHASE_LATENCY-2:0], generated_valid};
    end
  end

  // input register
  logic         input_valid;
  logic         input_sof;
  logic [159:0] input_data;
  logic         input_gate_enable;
  logic         input_clk;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      input_valid <= 1'b0;
      input_sof <= 1'b0;
    end else begin
      input_valid <= bin_valid;
      input_sof <= bin_sof;
    end
  end

  // held for both passes of the bin; the lanes read it in the clock after bin_valid, so the gate takes the
  // port's valid itself
  assign input_gate_enable = bin_valid;

  nsb_clock_gate u_input_gate (
    .clk      (clk_core),
    .enable   (input_gate_enable),
    .scan_en  (scan_en),
    .gclk     (input_clk)
  );

  gate_open_input : assert property (@(posedge clk_core) disable iff (!rst_core_n) bin_valid |-> input_gate_enable);

  always_ff @(posedge input_clk) begin
    if (bin_valid) begin
      input_data <= bin_data;
    end
  end

  // alignment of the bins with the generator's count
  logic       aligned;
  logic [7:0] data_bin;
  logic       second_pass;
  logic       bin_ready;
  logic       bin_matches;
  logic       take;
  logic       misaligned;
  logic       underrun;
  logic       align_fault;
  logic       underrun_fault;

  assign bin_ready = phase_valid[PHASE_LATENCY-1] & phase_valid[PHASE_LATENCY-2];
  assign bin_matches = (input_sof == (data_bin == 8'd0));
  assign take = input_valid & bin_ready & (aligned ? bin_matches : (input_sof & bank_in_use));
  assign misaligned = input_valid & aligned & ~bin_matches;
  assign underrun = input_valid & aligned & bin_matches & ~bin_ready;
  assign weight_pop = take | second_pass;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      aligned <= 1'b0;
      data_bin <= 8'd0;
      second_pass <= 1'b0;
      restart <= 1'b0;
      align_fault <= 1'b0;
      underrun_fault <= 1'b0;
    end else begin
      second_pass <= take;
      restart <= misaligned | underrun;
      if (misaligned | underrun) begin
        aligned <= 1'b0;
        data_bin <= 8'd0;
      end else if (take) begin
        aligned <= 1'b1;
        data_bin <= data_bin + 8'd1;
      end
      if (misaligned) begin
        align_fault <= 1'b1;
      end
      if (underrun) begin
        underrun_fault <= 1'b1;
      end
    end
  end

  // the generator never waits for its words while the data side takes weights, since a fetch ends long
  // before the next segment; a wait would hold a weight that was taken
`ifndef SYNTHESIS
  // checked only once a reset has acted, since a simulation from a random start can hold random state with the
  // reset input high before the first reset arrives
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core_n && reset_seen && weight_pop) begin
      assert (!generator_waiting);
    end
  end
`endif

  // lanes, pass 0 takes elements 0 to 3 and pass 1 elements 4 to 7
  logic [LANES*26-1:0] lane_real;
  logic [LANES*26-1:0] lane_imag;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    nsb_lane u_lane (
      .clk          (clk_core),
      .second_pass  (second_pass),
      .sample_low   (input_data[20*j +: 20]),
      .sample_high  (input_data[20*(j+LANES) +: 20]),
      .weight       (weight[30*j +: 30]),
      .out_real     (lane_real[26*j +: 26]),
      .out_imag     (lane_imag[26*j +: 26])
    );
  end

  // pass flags beside the lanes' product register
  logic first_delay;
  logic last_delay;
  logic sof_delay;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      first_delay <= 1'b0;
      last_delay <= 1'b0;
      sof_delay <= 1'b0;
    end else begin
      first_delay <= take;
      last_delay <= second_pass;
      sof_delay <= input_sof & take;
    end
  end

  nsb_combine #(.LANES(LANES)) u_combine (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .first       (first_delay),
    .last        (last_delay),
    .sof         (sof_delay),
    .lane_real   (lane_real),
    .lane_imag   (lane_imag),
    .beam_valid  (beam_valid),
    .beam_sof    (beam_sof),
    .beam_data   (beam_data)
  );

  assign beam_status = {bank_in_use, underrun_fault, fit_overrun, align_fault};

endmodule
