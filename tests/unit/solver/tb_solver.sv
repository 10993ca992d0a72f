module tb_solver;

  localparam int MAX_SLOTS = 160;
  localparam int SOLVE_CLOCKS = 988;
  localparam int MAX_WRITES = 4096;
  localparam int FACTOR_WRITES = 72;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;

  always #3 clk_core = !clk_core;

  logic [31:0]  config_words [68];
  logic [163:0] slot_words [MAX_SLOTS];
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
  logic         hold = 1'b0;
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
  int slots;
  int reinit_slot;
  int solves = 0;
  int factor_writes = 0;
  int scratch_writes = 0;
  int scratch_reference = -1;
  string vectors = "tests/unit/solver/vectors";

  // frames of 512 clocks from cycle 40 after reset
  always_ff @(posedge clk_core) begin
    cycle <= cycle + 1;
    sof_pulse <= rst_n && cycle >= 40 && (cycle - 40) % 512 == 0 && frame < 2 * slots + 2;
    if (sof_pulse) begin
      frame <= frame + 1;
    end
  end

  assign frame_parity = frame[0];
  assign frame_ready = frame >= 2;

  // configuration stub: the second set of look delays is written before the reinitialization
  always_ff @(posedge clk_core) begin
    look_delay <= config_words[(slot > reinit_slot ? 36 : 4) + int'(look_index)];
    if (slot_start) begin
      carrier_changed <= slot_words[slot][160];
      look_changed <= slot_words[slot][162];
      hold <= slot_words[slot][163];
      slot <= slot + 1;
      slot_cycle <= cycle;
    end
  end

  assign reinit_pending = slot == reinit_slot;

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
      if (slot > 0 && !(hold && slot - 1 != reinit_slot) && last_write_cycle - slot_cycle != SOLVE_CLOCKS) begin
        errors <= errors + 1;
        $display("slot %0d: last write %0d clocks after slot start, expected %0d", slot, last_write_cycle - slot_cycle,
                 SOLVE_CLOCKS);
      end
    end

    // a held solve writes no factor entry and every other word as usual, and is counted
    if (rst_n && pilot_done && slot > 0 && slot - 1 != reinit_slot) begin
      solves <= solves + 1;
      if (factor_writes != (hold ? 0 : FACTOR_WRITES)) begin
        errors <= errors + 1;
        $display("slot %0d: %0d factor writes with hold %0d", slot - 1, factor_writes, hold);
      end
      if (scratch_reference >= 0 && scratch_writes != scratch_reference) begin
        errors <= errors + 1;
        $display("slot %0d: %0d scratch writes, expected %0d", slot - 1, scratch_writes, scratch_reference);
      end
      if (scratch_reference < 0) begin
        scratch_reference <= scratch_writes;
      end
      if (solve_count != 16'(solves + 1)) begin
        errors <= errors + 1;
        $display("slot %0d: solve count %0d, expected %0d", slot - 1, solve_count, solves + 1);
      end
    end
    if (rst_n && pilot_done && slot - 1 == reinit_slot) begin
      solves <= 0;
    end
  end

  // factor and scratch writes of each solve slot, without the look delay copy
  always_ff @(posedge clk_core) begin
    int factor;
    int scratch;
    logic [3:0] offset;
    factor = 0;
    scratch = 0;
    for (int m = 0; m < 3; m++) begin
      offset = dut.memory_address[m][3:0];
      if (dut.solving && dut.memory_cs[m] && dut.memory_we[m]) begin
        if (offset < (m == 0 ? 4'd15 : m == 1 ? 4'd12 : 4'd9)) begin
          factor++;
        end else if (!(m != 0 && !dut.memory_address[m][7] && offset >= 4'd12)) begin
          scratch++;
        end
      end
    end
    if (slot_start) begin
      factor_writes <= 0;
      scratch_writes <= 0;
    end else begin
      factor_writes <= factor_writes + factor;
      scratch_writes <= scratch_writes + scratch;
    end
  end

  initial begin
    void'($value$plusargs("vectors=%s", vectors));
    for (int i = 0; i < MAX_SLOTS; i++) begin
      slot_words[i] = '1;
    end
    $readmemh({vectors, "/config.hex"}, config_words);
    $readmemh({vectors, "/slots.hex"}, slot_words);
    slots = 0;
    reinit_slot = -1;
    while (slots < MAX_SLOTS && slot_words[slots] != '1) begin
      if (slot_words[slots][161]) begin
        reinit_slot = slots;
      end
      slots++;
    end
    for (int i = 0; i < MAX_WRITES; i++) begin
      expected[i] = '1;
    end
    $readmemh({vectors, "/writes.hex"}, expected);
    total = 0;
    while (total < MAX_WRITES && expected[total] != '1) begin
      total++;
    end
    repeat (5) @(posedge clk_core);
    rst_n = 1'b1;
    wait (init_done);
    $display("initialization done at cycle %0d, %0d writes", cycle, writes);
    repeat ((slots + 2) * 1024 + 600) @(posedge clk_core);
    failures = errors;
    if (dones != slots + 1) begin
      $display("pilot_done pulses %0d, expected %0d", dones, slots + 1);
      failures++;
    end
    if (writes != total) begin
      $display("writes %0d, expected %0d", writes, total);
      failures++;
    end
    // solved rises with the sixteenth solve and falls at the reinitialization
    if (solve_clocks != 11'(SOLVE_CLOCKS) || solved || solve_count != 16'(slots - 1 - reinit_slot)
        || solved_slot != 16) begin
      $display("status: solve_clocks %0d solved %0d solve_count %0d, solved from slot %0d", solve_clocks, solved,
               solve_count, solved_slot);
      failures++;
    end
    if (failures == 0) begin
      $display("%0d slots, %0d writes matched", slots, writes);
      $display("SOLVER UNIT PASS");
    end else begin
      $display("SOLVER UNIT FAIL (%0d errors)", failures);
    end
    $finish;
  end

endmodule
