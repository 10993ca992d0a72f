module tb_solver;

  localparam int SLOTS = 21;
  localparam int REINIT_SLOT = 18;
  localparam int SOLVE_CLOCKS = 988;
  localparam int MAX_WRITES = 4096;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;

  always #3 clk_core = !clk_core;

  logic [31:0]  config_words [68];
  logic [163:0] slot_words [SLOTS];
  logic [147:0] expected [MAX_WRITES];

  logic         sof_pulse;
  logic         frame_parity;
  logic         frame_ready;
  logic [4:0]   look_index;
  logic [31:0]  look_delay;
  logic         reinit_pending;
  logic         slot_start;
  logic         carrier_changed = 1'b0;
  logic         look_changed = 1'b0;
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
  logic [15:0]  solve_count;
  logic [10:0]  solve_clocks;
  logic         solved;
  logic         init_done;

  nsb_solver dut (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .reset_port_n    (rst_n),
    .scan_en         (1'b0),
    .sof_pulse       (sof_pulse),
    .frame_parity    (frame_parity),
    .frame_ready     (frame_ready),
    .forget          (config_words[0][15:0]),
    .load_init       (config_words[1][15:0]),
    .load_step       (config_words[2][15:0]),
    .carrier_bin     (config_words[3][16:0]),
    .look_index      (look_index),
    .look_delay      (look_delay),
    .reinit_pending  (reinit_pending),
    .slot_start      (slot_start),
    .carrier_changed (carrier_changed),
    .look_changed    (look_changed),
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
    .init_done       (init_done)
  );

  int cycle = 0;
  int frame = 0;
  int slot = 0;
  int writes = 0;
  int total;
  int errors = 0;
  int failures;
  int dones = 0;
  int slot_cycle;
  int last_write_cycle;
  int solved_slot = -1;

  // frames of 512 clocks from cycle 40 after reset
  always_ff @(posedge clk_core) begin
    cycle <= cycle + 1;
    sof_pulse <= rst_n && cycle >= 40 && (cycle - 40) % 512 == 0 && frame < 2 * SLOTS + 2;
    if (sof_pulse) begin
      frame <= frame + 1;
    end
  end

  assign frame_parity = frame[0];
  assign frame_ready = frame >= 2;

  // configuration stub: the second set of look delays is written before the reinitialization
  always_ff @(posedge clk_core) begin
    look_delay <= config_words[(slot > REINIT_SLOT ? 36 : 4) + int'(look_index)];
    if (slot_start) begin
      carrier_changed <= slot_words[slot][160];
      look_changed <= slot_words[slot][162];
      slot <= slot + 1;
      slot_cycle <= cycle;
    end
  end

  assign reinit_pending = slot == REINIT_SLOT;

  // capture stub: the port is taken five clocks in every 32 by capture writes
  logic [2:0] grant_delay = '0;
  logic [2:0] word_delay [3];

  assign snap_rd_grant = snap_rd_req && (cycle % 32) >= 5;

  always_ff @(posedge clk_core) begin
    grant_delay <= {grant_delay[1:0], snap_rd_grant};
    word_delay[0] <= snap_rd_word;
    word_delay[1] <= word_delay[0];
    word_delay[2] <= word_delay[1];
  end

  assign snap_rd_valid = grant_delay[2];
  assign snap_rd_data = slot_words[slot - 1][32 * word_delay[2] +: 32];

  // checker
  always_ff @(posedge clk_core) begin
    if (rst_n && pilot_wr_valid) begin
      if (writes >= total || {pilot_wr_addr, pilot_wr_data} != {expected[writes][136:128], expected[writes][127:0]}) begin
        errors <= errors + 1;
        if (errors < 10) begin
          $display("write %0d slot %0d: got %03x %032x expected %03x %032x", writes, slot, pilot_wr_addr,
                   pilot_wr_data, expected[writes][136:128], expected[writes][127:0]);
        end
      end
      writes <= writes + 1;
      last_write_cycle <= cycle;
    end
    if (rst_n && solved && solved_slot < 0) begin
      solved_slot <= slot;
    end
    if (rst_n && pilot_done) begin
      dones <= dones + 1;
      if (slot > 0 && last_write_cycle - slot_cycle != SOLVE_CLOCKS) begin
        errors <= errors + 1;
        $display("slot %0d: last write %0d clocks after slot start, expected %0d", slot, last_write_cycle - slot_cycle,
                 SOLVE_CLOCKS);
      end
    end
  end

  initial begin
    $readmemh("tests/unit/solver/vectors/config.hex", config_words);
    $readmemh("tests/unit/solver/vectors/slots.hex", slot_words);
    for (int i = 0; i < MAX_WRITES; i++) begin
      expected[i] = '1;
    end
    $readmemh("tests/unit/solver/vectors/writes.hex", expected);
    total = 0;
    while (total < MAX_WRITES && expected[total] != '1) begin
      total++;
    end
    repeat (5) @(posedge clk_core);
    rst_n = 1'b1;
    wait (init_done);
    $display("initialization done at cycle %0d, %0d writes", cycle, writes);
    repeat ((SLOTS + 2) * 1024 + 600) @(posedge clk_core);
    failures = errors;
    if (dones != SLOTS + 1) begin
      $display("pilot_done pulses %0d, expected %0d", dones, SLOTS + 1);
      failures++;
    end
    if (writes != total) begin
      $display("writes %0d, expected %0d", writes, total);
      failures++;
    end
    // solved rises with the sixteenth solve and falls at the reinitialization
    if (solve_clocks != 11'(SOLVE_CLOCKS) || solved || solve_count != 16'd2 || solved_slot != 16) begin
      $display("status: solve_clocks %0d solved %0d solve_count %0d, solved from slot %0d", solve_clocks, solved,
               solve_count, solved_slot);
      failures++;
    end
    if (failures == 0) begin
      $display("%0d writes matched", writes);
      $display("SOLVER UNIT PASS");
    end else begin
      $display("SOLVER UNIT FAIL (%0d errors)", failures);
    end
    $finish;
  end

endmodule
