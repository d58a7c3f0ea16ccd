module release_ctrl_tb;

  timeunit 1ps;
  timeprecision 100fs;

  localparam int LANES = 4;
  localparam int FRAME_BITS = 5450;
  localparam int HEADER_BITS = 10;
  localparam int PAYLOAD_BITS = 5140;
  localparam int CHUNK_BITS = 20;
  localparam int CHUNKS = PAYLOAD_BITS / CHUNK_BITS;
  localparam longint BLOCK_BITS = 98100;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        sysref = 1'b0;
  logic [15:0] release_period = 16'd2725;
  logic [15:0] release_offset = 16'd100;
  logic [15:0] pacing_beats = 16'd2313;
  logic        rearm = 1'b0;
  logic [3:0]  lane_enable = 4'hF;
  logic [3:0]  lane_lock = 4'h0;

  logic [3:0][39:0] lane_data = '0;
  logic [3:0]       lane_valid = '0;
  logic [3:0]       lane_frame_start = '0;
  logic [3:0]       lane_frame_half = '0;

  logic             release_point;
  logic             counter_running;
  logic             off_grid;
  logic [15:0]      period_length;
  logic [3:0]       lane_release;
  logic [3:0]       lane_running;
  logic [3:0]       lane_out;
  logic             read_enable;
  logic [3:0][6:0]  release_age;
  logic [3:0]       drift;
  logic [3:0]       missing;
  logic [3:0]       lock_lost;
  logic [3:0][41:0] read_word;
  logic [3:0]       beat_read;
  logic [3:0]       prime_read;
  logic [3:0]       half_mode;
  logic [3:0][6:0]  start_age;
  logic [3:0]       on_start;
  logic [3:0][7:0]  fill;
  logic [3:0]       overflow;
  logic [3:0]       underflow;
  logic [159:0]     out_data;
  logic             out_valid;
  logic             out_frame_start;

  always #445.5 clk = ~clk;

  sysref_align u_sysref_align (
    .clk             (clk),
    .rst_n           (rst_n),
    .sysref          (sysref),
    .release_period  (release_period),
    .release_offset  (release_offset),
    .rearm           (rearm),
    .release_point   (release_point),
    .counter_running (counter_running),
    .off_grid        (off_grid),
    .period_length   (period_length)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    deskew_buffer u_deskew (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (1'b0),
      .lane_data        (lane_data[lane]),
      .lane_valid       (lane_valid[lane]),
      .lane_frame_start (lane_frame_start[lane]),
      .lane_frame_half  (lane_frame_half[lane]),
      .lane_active      (lane_enable[lane] & lane_lock[lane]),
      .running          (lane_running[lane]),
      .release_lane     (lane_release[lane]),
      .read_enable      (read_enable),
      .read_word        (read_word[lane]),
      .beat_read        (beat_read[lane]),
      .prime_read       (prime_read[lane]),
      .half_mode        (half_mode[lane]),
      .start_age        (start_age[lane]),
      .on_start         (on_start[lane]),
      .fill             (fill[lane]),
      .overflow         (overflow[lane]),
      .underflow        (underflow[lane])
    );
  end

  release_ctrl u_release_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .release_point (release_point),
    .period_length (period_length),
    .pacing_beats  (pacing_beats),
    .lane_enable   (lane_enable),
    .lane_lock     (lane_lock),
    .start_age     (start_age),
    .on_start      (on_start),
    .overflow      (overflow),
    .underflow     (underflow),
    .lane_release  (lane_release),
    .lane_running  (lane_running),
    .lane_out      (lane_out),
    .read_enable   (read_enable),
    .release_age   (release_age),
    .drift         (drift),
    .missing       (missing),
    .lock_lost     (lock_lost)
  );

  output_pipe u_output_pipe (
    .clk             (clk),
    .rst_n           (rst_n),
    .read_word       (read_word),
    .beat_read       (beat_read),
    .prime_read      (prime_read),
    .half_mode       (half_mode),
    .read_enable     (read_enable),
    .lane_running    (lane_running),
    .out_data        (out_data),
    .out_valid       (out_valid),
    .out_frame_start (out_frame_start)
  );

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // beat sources: the line runs at BLOCK_BITS per cycles_per_block cycles
  bit     sending [LANES];
  bit     frozen [LANES];
  longint origin [LANES];
  longint cycles_per_block [LANES];
  longint line_bits [LANES];
  longint line_fraction [LANES];
  longint first_frame [LANES];
  longint beats_sent [LANES];

  function automatic longint message_bits(longint line);
    longint part;
    part = line % FRAME_BITS - HEADER_BITS;
    if (part < 0) begin
      part = 0;
    end
    if (part > PAYLOAD_BITS) begin
      part = PAYLOAD_BITS;
    end
    return (line / FRAME_BITS) * PAYLOAD_BITS + part;
  endfunction

  // every 20-bit chunk names its codeword (frame + 1) and its place in it
  function automatic logic [19:0] chunk_at(longint frame, longint position);
    longint codeword;
    longint index;
    codeword = frame + 1 + position / PAYLOAD_BITS;
    index = (position % PAYLOAD_BITS) / CHUNK_BITS;
    return {codeword[9:0], index[9:0]};
  endfunction

  function automatic logic [19:0] next_chunk(logic [19:0] chunk);
    if (chunk[9:0] == CHUNKS - 1) begin
      return {chunk[19:10] + 10'd1, 10'd0};
    end
    return {chunk[19:10], chunk[9:0] + 10'd1};
  endfunction

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      longint position;
      longint ready_bits;
      lane_valid[lane] <= 1'b0;
      lane_frame_start[lane] <= 1'b0;
      lane_frame_half[lane] <= 1'b0;
      if (cycle >= origin[lane]) begin
        line_bits[lane] += BLOCK_BITS / cycles_per_block[lane];
        line_fraction[lane] += BLOCK_BITS % cycles_per_block[lane];
        if (line_fraction[lane] >= cycles_per_block[lane]) begin
          line_fraction[lane] -= cycles_per_block[lane];
          line_bits[lane]++;
        end
      end
      ready_bits = message_bits(line_bits[lane]) - first_frame[lane] * PAYLOAD_BITS;
      position = beats_sent[lane] * 40;
      if (sending[lane] && !frozen[lane] && ready_bits >= position + 40) begin
        lane_valid[lane] <= 1'b1;
        lane_data[lane] <= {chunk_at(first_frame[lane], position + CHUNK_BITS), chunk_at(first_frame[lane], position)};
        lane_frame_start[lane] <= position % PAYLOAD_BITS == 0 || (position + CHUNK_BITS) % PAYLOAD_BITS == 0;
        lane_frame_half[lane] <= (position + CHUNK_BITS) % PAYLOAD_BITS == 0;
        beats_sent[lane]++;
      end
    end
  end

  // newest start and its age as written, a cycle after the beat, against the buffer's own
  int         written [LANES];
  int         newest [LANES];
  bit         start_seen [LANES];
  logic [3:0] written_valid = '0;
  logic [3:0] written_start = '0;

  function automatic int age_of(int lane);
    if (!start_seen[lane]) begin
      return 127;
    end
    return (written[lane] - 1 - newest[lane] > 127) ? 127 : written[lane] - 1 - newest[lane];
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (start_age[lane] != 7'(age_of(lane))) begin
          $error("lane %0d age %0d, expected %0d", lane, start_age[lane], age_of(lane));
          errors++;
        end
        if (release_point && lane_release[lane] != (lane_enable[lane] && lane_lock[lane] && !lane_running[lane] && age_of(lane) < 64)) begin
          $error("lane %0d release %b at age %0d", lane, lane_release[lane], age_of(lane));
          errors++;
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n || !(lane_enable[lane] && lane_lock[lane])) begin
        start_seen[lane] = 1'b0;
      end else if (written_valid[lane] && written_start[lane]) begin
        newest[lane] = written[lane];
        start_seen[lane] = 1'b1;
      end
      if (!rst_n) begin
        written[lane] = 0;
      end else if (written_valid[lane]) begin
        written[lane]++;
      end
    end
    written_valid <= rst_n ? lane_valid : 4'h0;
    written_start <= lane_frame_start;
  end

  // events
  int drift_count [LANES];
  int missing_count [LANES];
  int lock_lost_count [LANES];
  int overflow_count [LANES];
  int underflow_count [LANES];
  int release_count [LANES];
  longint release_cycles [$];

  always @(posedge clk) begin
    if (rst_n) begin
      if (release_point) begin
        release_cycles.push_back(cycle);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        drift_count[lane] += int'(drift[lane]);
        missing_count[lane] += int'(missing[lane]);
        lock_lost_count[lane] += int'(lock_lost[lane]);
        overflow_count[lane] += int'(overflow[lane]);
        underflow_count[lane] += int'(underflow[lane]);
        release_count[lane] += int'(lane_release[lane]);
      end
    end
  end

  // output: every running lane carries the same chunk pair of one stream
  bit          stream_known = 1'b0;
  logic [19:0] stream_chunk;
  logic [19:0] first_chunk;
  bit          first_seen = 1'b0;
  longint      valid_cycles [$];
  logic [3:0]  suspect = 4'h0;

  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      bit          any_active;
      bit          start_expected;
      logic [19:0] low;
      logic [19:0] high;
      any_active = 1'b0;
      start_expected = 1'b0;
      valid_cycles.push_back(cycle);
      for (int lane = 0; lane < LANES; lane++) begin
        low = out_data[40*lane +: 20];
        high = out_data[40*lane+20 +: 20];
        if (out_data[40*lane +: 40] != 40'd0 && !suspect[lane]) begin
          if (high != next_chunk(low)) begin
            $error("lane %0d beat %h does not hold consecutive chunks", lane, out_data[40*lane +: 40]);
            errors++;
          end
          if (stream_known && low != stream_chunk) begin
            $error("lane %0d chunk %h where the stream is at %h", lane, low, stream_chunk);
            errors++;
          end
          if (!first_seen) begin
            first_chunk = low;
            first_seen = 1'b1;
          end
          stream_chunk = low;
          stream_known = 1'b1;
          any_active = 1'b1;
          start_expected = low[9:0] == 10'd0 || high[9:0] == 10'd0;
        end
      end
      if (suspect == 4'h0 && out_frame_start != start_expected) begin
        $error("out_frame_start %b, expected %b", out_frame_start, start_expected);
        errors++;
      end
      if (any_active) begin
        stream_chunk = next_chunk(next_chunk(stream_chunk));
      end
    end
    if (lane_running == 4'd0 && !out_valid) begin
      stream_known = 1'b0;
    end
  end

  task automatic wait_cycle(longint target);
    while (cycle < target) begin
      @(posedge clk);
    end
    #1;
  endtask

  task automatic reset_bench(input int period, input int pacing, input int offset);
    rst_n = 1'b0;
    sending = '{default: 1'b0};
    frozen = '{default: 1'b0};
    lane_lock = 4'h0;
    lane_enable = 4'hF;
    release_period = 16'(period);
    pacing_beats = 16'(pacing);
    release_offset = 16'(offset);
    repeat (8) @(posedge clk);
    #1;
    rst_n = 1'b1;
    drift_count = '{default: 0};
    missing_count = '{default: 0};
    lock_lost_count = '{default: 0};
    overflow_count = '{default: 0};
    underflow_count = '{default: 0};
    release_count = '{default: 0};
    release_cycles.delete();
    valid_cycles.delete();
    stream_known = 1'b0;
    first_seen = 1'b0;
  endtask

  task automatic start_lane(input int lane, input longint start, input longint frame, input longint block);
    origin[lane] = start;
    first_frame[lane] = frame;
    cycles_per_block[lane] = block;
    line_bits[lane] = 0;
    line_fraction[lane] = 0;
    beats_sent[lane] = 0;
    sending[lane] = 1'b1;
    lane_lock[lane] = 1'b1;
  endtask

  task automatic pulse_sysref(input longint at);
    wait_cycle(at - 1);
    sysref = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    sysref = 1'b0;
  endtask

  // the paced beats that left for the reads of each whole period
  task automatic check_periods(input int from, input int expected, input string what);
    for (int point = from; point + 1 < release_cycles.size(); point++) begin
      int count;
      count = 0;
      foreach (valid_cycles[index]) begin
        if (valid_cycles[index] > release_cycles[point] + 3 && valid_cycles[index] <= release_cycles[point + 1] + 3) begin
          count++;
        end
      end
      if (count != expected) begin
        $error("%s: %0d beats in period %0d, expected %0d", what, count, point, expected);
        errors++;
      end
    end
  endtask

  task automatic expect_count(input int got, input int expected, input string what);
    if (got != expected) begin
      $error("%s: %0d, expected %0d", what, got, expected);
      errors++;
    end
  endtask

  // four lanes with skew; lane 2 starts one codeword later, so its starts sit at bit 20
  localparam longint SKEW [LANES] = '{0, 12, 30, 45};
  localparam longint LATE_SKEW = 80;

  longint base;
  longint first_release;

  task automatic start_skewed(input longint late_lane, input longint block, input longint lead);
    base = cycle + 20;
    for (int lane = 0; lane < LANES; lane++) begin
      start_lane(lane, base + (lane == late_lane ? LATE_SKEW : SKEW[lane]), lane == 2 ? 1 : 0, block);
    end
    // the unskewed start of frame 4 comes lead cycles before the first release point
    first_release = base + (4 * FRAME_BITS + HEADER_BITS + 40) * block / BLOCK_BITS + lead;
    fork
      pulse_sysref(first_release - 1 - release_offset);
    join_none
  endtask

  initial begin
    int total;

    // line rate, four lanes released on frame 4
    reset_bench(2725, 2313, 100);
    start_skewed(-1, 2725, 60);
    wait_cycle(first_release + 6 * 2725 + 20);
    expect_count(release_cycles.size(), 7, "line rate release points");
    for (int lane = 0; lane < LANES; lane++) begin
      expect_count(release_count[lane], 1, $sformatf("line rate lane %0d releases", lane));
      expect_count(drift_count[lane] + missing_count[lane] + overflow_count[lane] + underflow_count[lane], 0, $sformatf("line rate lane %0d events", lane));
    end
    expect_count(int'(half_mode), 4'b0100, "half mode");
    expect_count(int'(first_chunk), {10'd5, 10'd0}, "first chunk");
    check_periods(0, 2313, "line rate");
    expect_count(int'(valid_cycles[0] - release_cycles[0]), 5, "release point to first beat");
    $display("line rate: ages %0d %0d %0d %0d, %0d beats", release_age[0], release_age[1], release_age[2], release_age[3], valid_cycles.size());

    // decoder's full rate
    reset_bench(2457, 2313, 100);
    start_skewed(-1, 2457, 53);
    wait_cycle(first_release + 4 * 2457 + 20);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_count(release_count[lane], 1, $sformatf("full rate lane %0d releases", lane));
      expect_count(drift_count[lane] + missing_count[lane] + overflow_count[lane] + underflow_count[lane], 0, $sformatf("full rate lane %0d events", lane));
    end
    check_periods(0, 2313, "full rate");
    expect_count(int'(valid_cycles[0] - release_cycles[0]), 5, "full rate release point to first beat");
    $display("full rate: ages %0d %0d %0d %0d", release_age[0], release_age[1], release_age[2], release_age[3]);

    // a lane whose start arrives after the release point is missing every time
    reset_bench(2725, 2313, 100);
    start_skewed(3, 2725, 60);
    wait_cycle(first_release + 4 * 2725 + 20);
    expect_count(missing_count[3], 5, "late lane missing");
    expect_count(release_count[3], 0, "late lane releases");
    expect_count(int'(lane_out), 4'b1000, "late lane out");
    check_periods(0, 2313, "late lane");
    $display("late lane: ages %0d %0d %0d %0d", release_age[0], release_age[1], release_age[2], release_age[3]);

    // lock loss, relock on a later codeword, re-release at the next point
    reset_bench(2725, 2313, 100);
    start_skewed(-1, 2725, 60);
    wait_cycle(first_release + 2725 + 500);
    lane_lock[1] = 1'b0;
    sending[1] = 1'b0;
    repeat (300) @(posedge clk);
    #1;
    expect_count(int'(lane_running), 4'b1101, "lock loss running");
    expect_count(int'(lane_out), 4'b0010, "lock loss out");
    lane_lock[1] = 1'b1;
    first_frame[1] = line_bits[1] / FRAME_BITS + 2;
    beats_sent[1] = 0;
    sending[1] = 1'b1;
    wait_cycle(first_release + 4 * 2725 + 20);
    expect_count(lock_lost_count[1], 1, "lock loss events");
    expect_count(release_count[1], 2, "lock loss releases");
    expect_count(int'(lane_running), 4'b1111, "relocked running");
    expect_count(drift_count[1] + overflow_count[1] + underflow_count[1], 0, "relock faults");

    // a stalled lane underflows and comes back after catching up
    reset_bench(2725, 2313, 100);
    start_skewed(-1, 2725, 60);
    wait_cycle(first_release + 1000);
    frozen[0] = 1'b1;
    repeat (200) @(posedge clk);
    #1;
    frozen[0] = 1'b0;
    expect_count(underflow_count[0], 1, "stall underflow");
    expect_count(int'(lane_out), 4'b0001, "stall out");
    wait_cycle(first_release + 3 * 2725 + 20);
    expect_count(release_count[0], 2, "stall releases");
    expect_count(int'(lane_running), 4'b1111, "stall running");

    // a fast lane overflows before the next release point
    reset_bench(2725, 2313, 100);
    start_skewed(-1, 2725, 60);
    wait_cycle(first_release + 300);
    cycles_per_block[2] = 2300;
    wait_cycle(first_release + 2725 - 10);
    expect_count(overflow_count[2], 1, "fast lane overflow");
    expect_count(int'(lane_running), 4'b1011, "fast lane running");
    expect_count(int'(lane_out), 4'b0100, "fast lane out");

    // three dropped beats move the pointer off the start while the age stays young
    reset_bench(2725, 2313, 100);
    start_skewed(-1, 2725, 60);
    wait_cycle(first_release + 1000);
    suspect[2] = 1'b1;
    beats_sent[2] += 3;
    wait_cycle(first_release + 2725 + 10);
    expect_count(drift_count[2], 1, "dropped beats drift");
    expect_count(int'(lane_running), 4'b1011, "dropped beats running");
    suspect[2] = 1'b0;
    wait_cycle(first_release + 3 * 2725 + 20);
    expect_count(release_count[2], 2, "dropped beats releases");
    expect_count(overflow_count[2] + underflow_count[2], 0, "dropped beats buffer faults");
    $display("dropped beats: ages %0d %0d %0d %0d", release_age[0], release_age[1], release_age[2], release_age[3]);

    // a lasting offset: the fast lane leaves the window at the next point, the slow one runs dry first
    reset_bench(2725, 2313, 100);
    start_skewed(-1, 2725, 60);
    wait_cycle(first_release + 10);
    cycles_per_block[1] = 2690;
    cycles_per_block[3] = 2760;
    wait_cycle(first_release + 2725 + 10);
    expect_count(drift_count[1], 1, "fast lane drift");
    expect_count(overflow_count[1] + underflow_count[1], 0, "fast lane buffer faults");
    expect_count(underflow_count[3], 1, "slow lane underflow");
    cycles_per_block[1] = 2725;
    cycles_per_block[3] = 2725;
    wait_cycle(first_release + 4 * 2725 + 20);
    expect_count(int'(lane_running), 4'b0101, "after drift running");
    $display("drift: ages %0d %0d %0d %0d, missing %0d %0d", release_age[0], release_age[1], release_age[2], release_age[3], missing_count[1], missing_count[3]);

    total = errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", total);
    end
    $finish;
  end

endmodule
