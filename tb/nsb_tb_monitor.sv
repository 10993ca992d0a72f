`timescale 1ns / 1ps

module nsb_tb_monitor (
  input logic         clk_link,
  input logic         rst_link_n,
  input logic         m_axis_tvalid,
  input logic         m_axis_tready,
  input logic [127:0] m_axis_tdata,
  input logic [1:0]   m_axis_tuser,
  input logic         m_axis_tlast
);

  localparam int MAX_BEAMS = 1 << 16;
  localparam int MAX_READS = 1 << 12;
  localparam int MAX_NULLS = 1 << 12;
  localparam int MAX_FRAMES = 1 << 12;
  localparam int MAX_GROUPS = 8;

  logic [155:0] beams [MAX_BEAMS];
  logic [47:0] reads [MAX_READS];
  logic [103:0] nulls [MAX_NULLS];
  int group_of [MAX_BEAMS];
  int group_start [MAX_BEAMS];

  int beam_count = 0;
  int read_count = 0;
  int null_count = 0;
  int group_count = 0;

  // run settings, set by the bench top
  int max_skip = 1;
  int nodata_first [$];
  int nodata_last [$];
  int overflow_reads [$];
  int read_groups [$];

  // progress
  bit armed = 1'b0;
  int beam_index = 0;
  int read_index = 0;
  int last_group = -1;
  int beams_received = 0;
  int reads_received = 0;
  int frames_skipped = 0;
  int resyncs = 0;
  int beats_in_frame [MAX_FRAMES];
  real null_magnitude [MAX_NULLS][4];
  bit null_seen [MAX_NULLS];
  int null_index [int];

  // loss window
  bit loss_open = 1'b0;
  realtime loss_until = 0.0;
  bit loss_credit = 1'b0;
  int resume_frame = -1;

  // handshake rule
  bit holding = 1'b0;
  logic [130:0] held = '0;

  task automatic fail(input string why);
    $display("BENCH FAIL %s", why);
    $finish;
    forever
      #1000.0;
  endtask

  function automatic int count_loaded(input string path, input int limit);
    int handle;
    string line;
    int lines;
    handle = $fopen(path, "r");
    if (handle == 0)
      return -1;
    lines = 0;
    while ($fgets(line, handle) > 0) begin
      if (line.len() >= 2 && line.substr(0, 1) != "//")
        lines++;
    end
    $fclose(handle);
    return lines;
  endfunction

  task automatic load(input string folder, input bit with_nulls);
    string path;
    int frame;
    int previous_frame;

    // expected beams
    path = {folder, "/beams.hex"};
    beam_count = count_loaded(path, MAX_BEAMS);
    if (beam_count < 0)
      fail({"missing ", path});
    if (beam_count > MAX_BEAMS)
      fail({"too many lines in ", path});
    if (beam_count > 0)
      $readmemh(path, beams);

    // expected reads
    path = {folder, "/reads.hex"};
    read_count = count_loaded(path, MAX_READS);
    if (read_count < 0)
      fail({"missing ", path});
    if (read_count > MAX_READS)
      fail({"too many lines in ", path});
    if (read_count > 0)
      $readmemh(path, reads);

    // measured null bins
    if (with_nulls) begin
      path = {folder, "/null.hex"};
      null_count = count_loaded(path, MAX_NULLS);
      if (null_count <= 0)
        fail({"missing or empty ", path});
      if (null_count > MAX_NULLS)
        fail({"too many lines in ", path});
      $readmemh(path, nulls);
      for (int i = 0; i < null_count; i++) begin
        null_index[int'(nulls[i][103:80])] = i;
        null_seen[i] = 1'b0;
      end
    end

    // frame groups: a group starts at bin 0 or at a new frame number
    previous_frame = -1;
    group_count = 0;
    for (int i = 0; i < beam_count; i++) begin
      frame = int'(beams[i][155:140]);
      if (beams[i][139:132] == 8'd0 || frame != previous_frame) begin
        group_start[group_count] = i;
        group_count++;
      end
      group_of[i] = group_count - 1;
      previous_frame = frame;
    end
    for (int f = 0; f < MAX_FRAMES; f++)
      beats_in_frame[f] = 0;
  endtask

  function automatic bit is_nodata(input int frame);
    foreach (nodata_first[i])
      if (frame >= nodata_first[i] && frame <= nodata_last[i])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit beam_matches(input int index, input logic [127:0] data, input logic [1:0] user, input logic last);
    logic [155:0] line;
    line = beams[index];
    if (line[131] != last || line[129:128] != user)
      return 1'b0;
    if (is_nodata(int'(line[155:140])))
      return 1'b1;
    return line[127:0] == data;
  endfunction

  function automatic string beam_text(input int index);
    logic [155:0] line;
    line = beams[index];
    return $sformatf("frame %0d bin %0d tlast %0d tuser %0d tdata %032h", line[155:140], line[139:132], line[131], line[130:128], line[127:0]);
  endfunction

  function automatic bit in_read_group(input logic [15:0] address);
    foreach (read_groups[i])
      if (read_groups[i] == int'(address))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit overflow_read(input int index);
    foreach (overflow_reads[i])
      if (overflow_reads[i] == index)
        return 1'b1;
    return 1'b0;
  endfunction

  // opened by a link reset or a stall beyond the specification's limits
  task automatic open_loss(input realtime close_time, input int resume);
    loss_open = 1'b1;
    loss_credit = 1'b1;
    resume_frame = resume;
    if (close_time > loss_until)
      loss_until = close_time;
  endtask

  task automatic accept_beam(input int index, input logic [127:0] data);
    int frame;
    int key;
    frame = int'(beams[index][155:140]);
    if (frame < MAX_FRAMES)
      beats_in_frame[frame]++;
    key = int'(beams[index][155:132]);
    if (null_index.exists(key)) begin
      for (int b = 0; b < 4; b++) begin
        real i_part;
        real q_part;
        i_part = real'($signed(data[32 * b +: 16]));
        q_part = real'($signed(data[32 * b + 16 +: 16]));
        null_magnitude[null_index[key]][b] = $sqrt(i_part * i_part + q_part * q_part);
      end
      null_seen[null_index[key]] = 1'b1;
    end
    last_group = group_of[index];
    beam_index = index + 1;
    beams_received++;
  endtask

  task automatic take_beam(input logic [127:0] data, input logic [1:0] user, input logic last);
    int target;
    bit found;

    // in order
    if (beam_index < beam_count && beam_matches(beam_index, data, user, last)) begin
      accept_beam(beam_index, data);
      return;
    end

    // resync at bin 0 where loss is allowed
    found = 1'b0;
    if (loss_open && loss_credit && user[0]) begin
      for (int g = last_group + 1; g < group_count && g <= last_group + 1 + max_skip; g++) begin
        if (!found && beam_matches(group_start[g], data, user, last)
            && (resume_frame < 0 || int'(beams[group_start[g]][155:140]) == resume_frame)) begin
          target = group_start[g];
          found = 1'b1;
        end
      end
    end
    if (found) begin
      $display("[%0t] resync at expected %s after line %0d", $realtime, beam_text(target), beam_index);
      frames_skipped += group_of[target] - last_group - 1;
      resyncs++;
      loss_credit = 1'b0;
      accept_beam(target, data);
      return;
    end

    if (beam_index < beam_count)
      $display("[%0t] expected beam line %0d: %s", $realtime, beam_index, beam_text(beam_index));
    else
      $display("[%0t] expected no more beam beats", $realtime);
    $display("[%0t] received beam beat: tlast %0d tuser %0d tdata %032h", $realtime, last, user, data);
    fail($sformatf("beam beat %0d differs from the model", beams_received));
  endtask

  function automatic logic [47:0] expected_read(input int index);
    logic [47:0] line;
    line = reads[index];
    if (overflow_read(index))
      line[5] = 1'b1;
    return line;
  endfunction

  // the rest of a run of equal responses to a read group, which the design may answer fewer times
  function automatic bit burst_continues(input int index);
    if (index <= 0 || index >= read_count)
      return 1'b0;
    return in_read_group(reads[index][47:32]) && reads[index] == reads[index - 1];
  endfunction

  task automatic take_read(input logic [127:0] data, input logic last);
    logic [47:0] expected;
    logic [47:0] received;
    received = data[47:0];
    if (last || data[127:48] != '0) begin
      $display("[%0t] read response %032h tlast %0d", $realtime, data, last);
      fail("read response with tlast or upper bits set");
    end

    // in order
    if (read_index < read_count && received == expected_read(read_index)) begin
      read_index++;
      reads_received++;
      return;
    end

    // one more answer to a read group than the model gave
    if (read_index > 0 && in_read_group(received[47:32]) && received == expected_read(read_index - 1)) begin
      reads_received++;
      return;
    end

    // fewer answers to a read group
    while (burst_continues(read_index))
      read_index++;
    if (read_index >= read_count) begin
      $display("[%0t] received read response %012h, expected none", $realtime, received);
      fail("extra read response");
    end
    expected = expected_read(read_index);
    if (received != expected) begin
      $display("[%0t] read response %0d: expected address %04h value %08h, received address %04h value %08h",
               $realtime, read_index, expected[47:32], expected[31:0], received[47:32], received[31:0]);
      fail($sformatf("read response %0d differs from the model", read_index));
    end
    read_index++;
    reads_received++;
  endtask

  // the framer's own limits, except in a stall meant to overflow
  logic [31:0] ready_history = '1;
  int ready_run = 0;

  // every check samples half a link period before the edge it judges, so that no netlist race can move it
  always @(negedge clk_link) begin
    ready_history = {ready_history[30:0], m_axis_tready};
    ready_run = m_axis_tready ? 0 : ready_run + 1;
    if (armed && !loss_open && ($countones(~ready_history) > 6 || ready_run > 6))
      fail($sformatf("the framer broke the specification's limits: %032b", ready_history));
  end

  // output port
  always @(negedge clk_link) begin
    if (loss_open && $realtime > loss_until)
      loss_open = 1'b0;
    if (armed && $isunknown(m_axis_tvalid))
      fail("m_axis_tvalid unknown after reset");
    if (armed && m_axis_tvalid && $isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast}))
      fail("output beat with unknown bits");
    if (!rst_link_n) begin
      if (armed && m_axis_tvalid)
        fail("m_axis_tvalid high while rst_link_n is low");
      holding = 1'b0;
    end else if (armed) begin
      if (holding) begin
        if (!m_axis_tvalid)
          fail("m_axis_tvalid fell before its handshake");
        if ({m_axis_tdata, m_axis_tuser, m_axis_tlast} != held)
          fail("output beat changed before its handshake");
      end
      if (m_axis_tvalid && m_axis_tready) begin
        holding = 1'b0;
        if (m_axis_tuser[1])
          take_read(m_axis_tdata, m_axis_tlast);
        else
          take_beam(m_axis_tdata, m_axis_tuser, m_axis_tlast);
      end else if (m_axis_tvalid) begin
        holding = 1'b1;
        held = {m_axis_tdata, m_axis_tuser, m_axis_tlast};
      end else begin
        holding = 1'b0;
      end
    end
  end

  function automatic bit complete();
    int index;
    index = read_index;
    while (burst_continues(index))
      index++;
    return beam_index >= beam_count && index >= read_count;
  endfunction

endmodule
