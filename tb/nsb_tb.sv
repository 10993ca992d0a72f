`timescale 1ns / 1ps

module nsb_tb;

  localparam int MAX_CYCLES = 1 << 18;
  localparam int MAX_EVENTS = 32;
  localparam realtime LINK_PERIOD = 10.0;
  localparam realtime LINK_PHASE = 2.417;
  localparam realtime DRIVE_DELAY = 1.0;

  logic clk_core = 1'b0;
  logic clk_link = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_link_n = 1'b1;
  logic s_axis_tvalid = 1'b0;
  logic [159:0] s_axis_tdata = '0;
  logic [2:0] s_axis_tuser = '0;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic [127:0] m_axis_tdata;
  logic [1:0] m_axis_tuser;
  logic m_axis_tlast;

  nsb_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_link      (clk_link),
    .rst_link_n    (rst_link_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  nsb_tb_monitor monitor (
    .clk_link      (clk_link),
    .rst_link_n    (rst_link_n),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast)
  );

  logic [167:0] stim [MAX_CYCLES];

  string test = "";
  string cases = "tests/cases";
  string folder = "";
  realtime core_period = 6.666;
  int cycles = 0;
  int expected_beams = -1;
  int expected_reads = -1;
  int seed = 1;
  string tready_mode = "random";
  bit core_reset_stall = 1'b0;
  int expect_loss = 0;
  bit with_nulls = 1'b0;
  int expected_nulls = -1;
  int null_frames [$];
  bit running = 1'b0;
  bit stim_done = 1'b0;

  // link events, in core cycles of the stimulus
  int link_reset_cycle [MAX_EVENTS];
  int link_reset_length [MAX_EVENTS];
  int link_reset_resume [MAX_EVENTS];
  int link_reset_count = 0;
  int stall_cycle [MAX_EVENTS];
  int stall_length [MAX_EVENTS];
  int stall_count = 0;
  realtime stall_start [MAX_EVENTS];
  int stall_clocks [MAX_EVENTS];
  int forced_count = 0;

  // start of each input frame after the last core reset
  int sof_cycle [4096];
  int sof_count = 0;

  // the caller stops here, so that the verdict stays the last line
  task automatic fail(input string why);
    $display("BENCH FAIL %s", why);
    $finish;
    forever
      #1000.0;
  endtask

  function automatic realtime cycle_time(input int cycle);
    return DRIVE_DELAY + cycle * core_period;
  endfunction

  function automatic void split(input string line, output string words [$]);
    string word;
    byte character;
    words.delete();
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      character = line.getc(i);
      if (character == 8'h20 || character == 8'h09 || character == 8'h0a || character == 8'h0d) begin
        if (word.len() > 0)
          words.push_back(word);
        word = "";
      end else begin
        word = {word, line.substr(i, i)};
      end
    end
    if (word.len() > 0)
      words.push_back(word);
  endfunction

  function automatic int number(input string word);
    if (word.len() > 2 && word.substr(0, 1) == "0x")
      return word.substr(2, word.len() - 1).atohex();
    return word.atoi();
  endfunction

  task automatic read_case(input string path);
    int handle;
    string line;
    string words [$];
    string key;
    int first;
    int second;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail({"missing ", path});
    while ($fgets(line, handle) > 0) begin
      split(line, words);
      if (words.size() == 0 || words[0].getc(0) == 8'h23)
        continue;
      key = words[0];
      first = words.size() > 1 ? number(words[1]) : 0;
      second = words.size() > 2 ? number(words[2]) : 0;
      if (words.size() < 2)
        fail({"unreadable line in ", path, ": ", key});
      if (key == "tready") begin
        tready_mode = words[1];
        if (tready_mode != "random" && tready_mode != "limit" && tready_mode != "high")
          fail({"unknown tready mode in ", path});
      end else if (key == "cycles") begin
        cycles = first;
      end else if (key == "beams") begin
        expected_beams = first;
      end else if (key == "reads") begin
        expected_reads = first;
      end else if (key == "seed") begin
        seed = first;
      end else if (key == "core_reset_stall") begin
        core_reset_stall = first != 0;
      end else if (key == "link_reset" && words.size() >= 3 && link_reset_count < MAX_EVENTS) begin
        link_reset_cycle[link_reset_count] = first;
        link_reset_length[link_reset_count] = second;
        link_reset_resume[link_reset_count] = words.size() > 3 ? number(words[3]) : -1;
        link_reset_count++;
      end else if (key == "stall" && words.size() == 3 && stall_count < MAX_EVENTS) begin
        stall_cycle[stall_count] = first;
        stall_length[stall_count] = second;
        stall_count++;
      end else if (key == "max_skip") begin
        monitor.max_skip = first;
      end else if (key == "expect_loss") begin
        expect_loss = first;
      end else if (key == "overflow_read") begin
        monitor.overflow_reads.push_back(first);
      end else if (key == "read_group") begin
        monitor.read_groups.push_back(first);
      end else if (key == "nodata" && words.size() == 3) begin
        monitor.nodata_first.push_back(first);
        monitor.nodata_last.push_back(second);
      end else if (key == "null") begin
        with_nulls = first != 0;
        expected_nulls = first;
      end else if (key == "null_frames") begin
        for (int i = 1; i < words.size(); i++)
          null_frames.push_back(number(words[i]));
      end else begin
        fail({"unknown setting in ", path, ": ", key});
      end
    end
    $fclose(handle);
  endtask

  task automatic load_stimulus(input string path);
    for (int c = 0; c < MAX_CYCLES; c++)
      stim[c] = '1;
    $readmemh(path, stim);
    if (cycles <= 0 || cycles > MAX_CYCLES)
      fail($sformatf("case gives %0d cycles", cycles));
    if (stim[cycles - 1][167:165] != 3'b000)
      fail({"stimulus shorter than its cycles setting: ", path});
    if (cycles < MAX_CYCLES && stim[cycles][167:165] != 3'b111)
      fail({"stimulus longer than its cycles setting: ", path});
  endtask

  // measuring bins against the case's own count and frame list
  task automatic check_nulls();
    bit listed;
    if (expected_nulls > 0 && expected_nulls != monitor.null_count)
      fail($sformatf("null.hex has %0d lines, case.txt says %0d", monitor.null_count, expected_nulls));
    for (int i = 0; i < monitor.null_count && null_frames.size() > 0; i++) begin
      listed = 1'b0;
      foreach (null_frames[j])
        if (null_frames[j] == int'(monitor.nulls[i][103:88]))
          listed = 1'b1;
      if (!listed)
        fail($sformatf("null.hex measures frame %0d, which null_frames does not list", monitor.nulls[i][103:88]));
    end
  endtask

  // frame starts after the last release, as the frame numbers of the expected files count them
  task automatic find_frames();
    int release_cycle;
    release_cycle = 0;
    for (int c = 1; c < cycles; c++)
      if (stim[c][164] && !stim[c - 1][164])
        release_cycle = c;
    sof_count = 0;
    for (int c = release_cycle + 4; c < cycles; c++)
      if (stim[c][163] && stim[c][162] == 1'b0 && stim[c][160] && sof_count < 4096) begin
        sof_cycle[sof_count] = c;
        sof_count++;
      end
  endtask

  // tready low around each core reset, so that it meets a held beat
  task automatic plan_stalls();
    forced_count = 0;
    for (int i = 0; i < stall_count; i++) begin
      stall_start[forced_count] = cycle_time(stall_cycle[i]);
      stall_clocks[forced_count] = stall_length[i];
      forced_count++;
    end
    if (core_reset_stall)
      for (int c = 1; c < cycles; c++)
        if (!stim[c][164] && stim[c - 1][164] && forced_count < MAX_EVENTS) begin
          stall_start[forced_count] = cycle_time(c) - 4.0 * LINK_PERIOD;
          stall_clocks[forced_count] = 6;
          forced_count++;
        end
    for (int i = 0; i < link_reset_count; i++)
      if (forced_count < MAX_EVENTS) begin
        stall_start[forced_count] = cycle_time(link_reset_cycle[i]) - 4.0 * LINK_PERIOD;
        stall_clocks[forced_count] = 6;
        forced_count++;
      end
  endtask

  // run setup
  initial begin
    if (!$value$plusargs("test=%s", test))
      fail("no +test=NAME");
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 6.666;
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    folder = {cases, "/", test};
    read_case({folder, "/case.txt"});
    if (test == "null")
      with_nulls = 1'b1;
    load_stimulus({folder, "/stim.hex"});
    monitor.load(folder, with_nulls);
    if (expected_beams >= 0 && expected_beams != monitor.beam_count)
      fail($sformatf("beams.hex has %0d lines, case.txt says %0d", monitor.beam_count, expected_beams));
    if (expected_reads >= 0 && expected_reads != monitor.read_count)
      fail($sformatf("reads.hex has %0d lines, case.txt says %0d", monitor.read_count, expected_reads));
    if (with_nulls)
      check_nulls();
    find_frames();
    plan_stalls();
    $display("run %s: %0d cycles, %0d beam beats, %0d read responses expected", test, cycles, monitor.beam_count, monitor.read_count);
    running = 1'b1;
  end

  // clocks
  initial begin
    wait (running);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    wait (running);
    #(LINK_PHASE);
    forever #(LINK_PERIOD / 2.0) clk_link = ~clk_link;
  end

  // watchdog
  realtime watchdog_ns = 0.0;

  initial begin
    wait (running);
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns))
      watchdog_ns = cycles * core_period + 200_000.0;
    #(watchdog_ns);
    fail("watchdog");
  end

  // input stream, one stimulus line for each clk_core edge
  task automatic apply(input int cycle);
    logic [167:0] line;
    line = stim[cycle];
    if (core_reset_stall && cycle > 0 && rst_core_n && !line[164]) begin
      if (!(m_axis_tvalid && !m_axis_tready))
        fail($sformatf("core reset at cycle %0d met no held output beat", cycle));
      $display("[%0t] core reset at cycle %0d with a held output beat", $realtime, cycle);
    end
    rst_core_n = line[164];
    s_axis_tvalid = line[163];
    s_axis_tuser = line[162:160];
    s_axis_tdata = line[159:0];
  endtask

  initial begin
    wait (running);
    #(DRIVE_DELAY);
    apply(0);
    for (int c = 1; c < cycles; c++) begin
      @(posedge clk_core);
      #(DRIVE_DELAY);
      apply(c);
    end
    @(posedge clk_core);
    #(DRIVE_DELAY);
    s_axis_tvalid = 1'b0;
    stim_done = 1'b1;
  end

  // link reset, asserted and released between link edges
  initial begin
    wait (running);
    #(DRIVE_DELAY);
    rst_link_n = 1'b0;
    #(6.0 * LINK_PERIOD + 3.3);
    rst_link_n = 1'b1;
    monitor.armed = 1'b1;
  end

  initial begin
    realtime now;
    realtime at;
    wait (running);
    for (int i = 0; i < link_reset_count; i++) begin
      at = cycle_time(link_reset_cycle[i]) + 2.9;
      now = $realtime;
      if (at > now)
        #(at - now);
      if (!(m_axis_tvalid && !m_axis_tready))
        fail($sformatf("link reset at cycle %0d met no held output beat", link_reset_cycle[i]));
      $display("[%0t] link reset with a held output beat", $realtime);
      monitor.open_loss($realtime + link_reset_length[i] * LINK_PERIOD + 12000.0, link_reset_resume[i]);
      rst_link_n = 1'b0;
      #(link_reset_length[i] * LINK_PERIOD + 4.1);
      rst_link_n = 1'b1;
    end
  end

  // framer: at most 6 low in any 32 link clocks, at most 6 in a row
  localparam int WINDOW = 32;
  localparam int MAX_LOW = 6;

  int unsigned random_state = 1;
  logic [WINDOW-2:0] history = '1;
  int low_run = 0;
  int low_left = 0;
  int position = 0;
  int next_stall = 0;
  bit stalls_sorted = 1'b0;
  bit ready = 1'b1;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int lows_in_history();
    int count;
    count = 0;
    for (int i = 0; i < WINDOW - 1; i++)
      if (!history[i])
        count++;
    return count;
  endfunction

  task automatic sort_stalls();
    realtime start;
    int clocks;
    for (int i = 0; i < forced_count; i++)
      for (int j = i + 1; j < forced_count; j++)
        if (stall_start[j] < stall_start[i]) begin
          start = stall_start[i];
          clocks = stall_clocks[i];
          stall_start[i] = stall_start[j];
          stall_clocks[i] = stall_clocks[j];
          stall_start[j] = start;
          stall_clocks[j] = clocks;
        end
  endtask

  always @(posedge clk_link) begin
    if (!stalls_sorted) begin
      sort_stalls();
      random_state = 32'h9e3779b9 ^ seed;
      stalls_sorted = 1'b1;
    end
    #(DRIVE_DELAY);

    if (next_stall < forced_count && $realtime >= stall_start[next_stall]) begin
      low_left = stall_clocks[next_stall];
      if (stall_clocks[next_stall] > MAX_LOW)
        monitor.open_loss($realtime + stall_clocks[next_stall] * LINK_PERIOD + 12000.0, -1);
      next_stall++;
    end

    // a planned stall takes the whole window, so the clocks before it stay high
    if (low_left > 0) begin
      ready = 1'b0;
      low_left--;
    end else if (next_stall < forced_count && stall_start[next_stall] - $realtime < WINDOW * LINK_PERIOD) begin
      ready = 1'b1;
    end else if (tready_mode == "limit") begin
      ready = position >= MAX_LOW;
    end else if (tready_mode == "random") begin
      if (low_run >= MAX_LOW || lows_in_history() >= MAX_LOW)
        ready = 1'b1;
      else if (low_run > 0)
        ready = next_random() % 3 == 0;
      else
        ready = next_random() % 8 != 0;
    end else begin
      ready = 1'b1;
    end

    m_axis_tready <= ready;
    low_run = ready ? 0 : low_run + 1;
    history = {history[WINDOW-3:0], ready};
    position = (position + 1) % WINDOW;
  end

  // end of run
  initial begin
    realtime limit;
    wait (running);
    wait (stim_done);
    limit = $realtime + 40_000.0;
    while (!monitor.complete() && $realtime < limit)
      #100.0;
    if (!monitor.complete() && monitor.beam_index < monitor.beam_count)
      $display("next expected beam beat: %s", monitor.beam_text(monitor.beam_index));
    if (!monitor.complete())
      fail($sformatf("%0d of %0d beam beats and %0d of %0d read responses received after the stimulus ended",
                     monitor.beam_index, monitor.beam_count, monitor.read_index, monitor.read_count));
    #2000.0;
    finish_run();
  end

  task automatic finish_run();
    int first;
    int last;
    int beats;
    real worst;
    real measured;
    real exact;
    real amplitude;
    real tail_worst;
    int tail_bins;
    logic [103:0] line;
    int solve_clocks;

    $display("%0d beam beats and %0d read responses matched, %0d resyncs skipping %0d whole frames",
             monitor.beams_received, monitor.reads_received, monitor.resyncs, monitor.frames_skipped);
    if (monitor.resyncs < expect_loss)
      fail($sformatf("%0d resyncs, the run needs %0d", monitor.resyncs, expect_loss));

    // output rate against the input frames
    if (test == "workload") begin
      first = -1;
      last = -1;
      for (int f = 0; f < 4096; f++)
        if (monitor.beats_in_frame[f] > 0) begin
          if (first < 0)
            first = f;
          last = f;
        end
      if (first < 0 || last - first < 2 || last >= sof_count)
        fail("too few output frames to measure clocks_per_bin");
      beats = 0;
      for (int f = first; f < last; f++)
        beats += monitor.beats_in_frame[f];
      $display("FIGURE clocks_per_bin %0.3f", real'(sof_cycle[last] - sof_cycle[first]) / real'(beats));
    end

    // null depth against the exact per-bin solution
    if (with_nulls) begin
      worst = -1000.0;
      tail_worst = -1000.0;
      tail_bins = 0;
      for (int i = 0; i < monitor.null_count; i++) begin
        line = monitor.nulls[i];
        if (!monitor.null_seen[i])
          fail($sformatf("null bin of frame %0d bin %0d never received", line[103:88], line[87:80]));
        amplitude = real'(line[79:64]) / 16.0;
        for (int b = 0; b < 4; b++) begin
          exact = real'(line[16 * b +: 16]) / 256.0;
          if (exact > 40.0)
            exact = 40.0;
          if (monitor.null_magnitude[i][b] < 0.5)
            measured = 20.0 * $log10(64.0 * amplitude / 0.5);
          else
            measured = -20.0 * $log10(monitor.null_magnitude[i][b] / (64.0 * amplitude));
          if (exact - measured > worst)
            worst = exact - measured;
          if (line[87:80] > 8'd240 && exact - measured > tail_worst)
            tail_worst = exact - measured;
        end
        if (line[87:80] > 8'd240)
          tail_bins++;
      end
      if (tail_bins == 0)
        fail("null.hex measures no bin beyond the last pilot");
      $display("shortfall over %0d bins beyond the last pilot: %0.2f dB", tail_bins, tail_worst);
      $display("FIGURE null_shortfall_db %0.2f", worst);
    end

    // solve length from the in-band reads
    if (test == "solver") begin
      solve_clocks = -1;
      for (int i = 0; i < monitor.read_index; i++)
        if (monitor.reads[i][47:32] == 16'h0007 && int'(monitor.reads[i][10:0]) > solve_clocks)
          solve_clocks = int'(monitor.reads[i][10:0]);
      if (solve_clocks <= 0)
        fail("no completed solve was read");
      $display("FIGURE solve_clocks %0d", solve_clocks);
    end

    $display("BENCH PASS");
    $finish;
  endtask

endmodule
