module sh_search_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import lane_source_pkg::*;

  localparam int FAKE_FRAMES = 5;
  localparam int FAKE_LEAD = 300;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        restart = 1'b0;
  logic [39:0] grp_data = '0;
  logic        grp_valid = 1'b0;
  logic        lock;
  logic [39:0] frame_data;
  logic        frame_valid;
  logic        frame_mark;
  logic [5:0]  frame_end;
  logic        frame_lock;

  line_source  source;
  int          first_end;
  longint      fed = 0;
  int          line_bits = 0;
  longint      group_starts[$];
  logic [39:0] group_data[$];
  int          errors = 0;
  int          marks = 0;
  int          lock_falls = 0;
  longint      last_fall = 0;
  longint      data_matches = 0;
  longint      searched = 0;
  bit          was_locked = 1'b0;

  sh_search dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .restart     (restart),
    .grp_data    (grp_data),
    .grp_valid   (grp_valid),
    .lock        (lock),
    .frame_data  (frame_data),
    .frame_valid (frame_valid),
    .frame_mark  (frame_mark),
    .frame_end   (frame_end),
    .frame_lock  (frame_lock)
  );

  always #445 clk = !clk;

  function automatic longint header_end(int frame);
    return longint'(first_end) + longint'(frame) * FRAME_BITS;
  endfunction

  // groups at 36 line bits per core cycle
  task automatic feed(int cycles);
    repeat (cycles) begin
      @(posedge clk);
      line_bits += 36;
      grp_valid <= 1'b0;
      if (line_bits >= 40 && source.bits.size() >= 40) begin
        logic [39:0] group;
        line_bits -= 40;
        for (int index = 0; index < 40; index++) group[index] = source.bits.pop_front();
        grp_data <= group;
        grp_valid <= 1'b1;
        group_starts.push_back(fed);
        group_data.push_back(group);
        fed += 40;
      end
    end
  endtask

  function automatic longint frames_fed();
    return (fed - first_end) / FRAME_BITS;
  endfunction

  // marks only on real headers
  always @(posedge clk) begin
    if (frame_valid) begin
      longint start;
      longint position;
      start = group_starts.pop_front();
      if (frame_data !== group_data.pop_front()) begin
        if (errors < 10) $error("group out of order");
        errors++;
      end
      if (frame_mark) begin
        marks++;
        position = start + frame_end;
        if (position < first_end || (position - first_end) % FRAME_BITS != 0) begin
          $error("mark at bit %0d, %0d bits from a header", position, (position - first_end) % FRAME_BITS);
          errors++;
        end
      end
    end
    if (dut.valid) begin
      data_matches += $countones(dut.match);
      searched += 40;
    end
    if (was_locked && !lock) begin
      lock_falls++;
      last_fall = fed;
    end
    was_locked = lock;
  end

  task automatic wait_for_lock(string step, int frame_limit);
    longint start_frame = frames_fed();
    while (!lock && frames_fed() < frame_limit) feed(1);
    if (!lock) begin
      $error("%s: no lock by frame %0d", step, frame_limit);
      errors++;
    end
    $display("%s: lock after %0d frames", step, frames_fed() - start_frame);
  endtask

  task automatic feed_to_frame(int frame);
    while (fed < header_end(frame) + 400) feed(1);
  endtask

  initial begin
    int marks_before;
    source = new();

    // random phase, then frames, bad headers at 30..36 and 38..45
    first_end = $urandom_range(FAKE_LEAD + 600, FAKE_LEAD) + 9;
    source.add_random_bits(first_end - 9);
    for (int frame = 0; frame < 114; frame++) begin
      source.add_frame(0, frame inside {[30:36], [38:45]});
    end

    // a false header that data_matches five frames in a row, just ahead of the real one
    for (int frame = 0; frame < FAKE_FRAMES; frame++) begin
      for (int index = 0; index < 10; index++) begin
        source.bits[header_end(frame) - FAKE_LEAD - 9 + index] = HEADER[index];
      end
    end

    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    wait_for_lock("first lock", 30);
    feed_to_frame(29);
    if (lock_falls != 0 || !lock) begin
      $error("lock lost with good headers");
      errors++;
    end

    // seven bad headers keep lock
    marks_before = marks;
    feed_to_frame(37);
    if (lock_falls != 0) begin
      $error("lock lost after seven bad headers");
      errors++;
    end
    if (marks - marks_before != 8) begin
      $error("%0d marks over eight locked headers", marks - marks_before);
      errors++;
    end

    // the eighth drops it at its own header, and the seven before it are still marked
    marks_before = marks;
    feed_to_frame(44);
    if (lock_falls != 0 || marks - marks_before != 7) begin
      $error("lock fell %0d times with %0d marks over seven bad headers", lock_falls, marks - marks_before);
      errors++;
    end
    feed_to_frame(45);
    if (lock_falls != 1 || last_fall < header_end(45) || last_fall > header_end(45) + 160) begin
      $error("lock fell %0d times, last at bit %0d, eighth bad header at %0d", lock_falls, last_fall,
             header_end(45));
      errors++;
    end
    if (marks - marks_before != 7) begin
      $error("%0d marks up to the eighth bad header, expected 7", marks - marks_before);
      errors++;
    end
    wait_for_lock("relock", 74);

    // restart, as for a slip
    feed(500);
    @(posedge clk);
    restart <= 1'b1;
    grp_valid <= 1'b0;
    @(posedge clk);
    restart <= 1'b0;
    @(posedge clk);
    if (lock) begin
      $error("lock kept through a restart");
      errors++;
    end
    wait_for_lock("lock after restart", 109);

    $display("header matches in data: %0.2f per frame", real'(data_matches) * FRAME_BITS / real'(searched));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
