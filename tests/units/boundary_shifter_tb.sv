module boundary_shifter_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import lane_source_pkg::*;

  localparam int STREAM_WORDS = 769;
  localparam int STREAM_GROUPS = 544;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        bit_reverse = 1'b0;
  logic [63:0] fifo_data;
  logic        fifo_empty;
  logic        fifo_read;
  logic [39:0] grp_data;
  logic        grp_valid;
  logic        lock;
  logic [39:0] frame_data;
  logic        frame_valid;
  logic        frame_mark;
  logic [5:0]  frame_end;
  logic        frame_lock;
  logic [39:0] sym_data;
  logic        sym_valid;
  logic        sym_start;
  logic        sym_first;

  logic [63:0] stream_words[STREAM_WORDS];
  logic [63:0] reversed_words[STREAM_WORDS];
  logic [41:0] stream_groups[STREAM_GROUPS];

  logic [63:0] words[8192];
  int          head = 0;
  int          tail = 0;
  int          arrival = 0;
  int          errors = 0;

  bit          use_vectors = 1'b1;
  int          vector_index = 0;
  line_source  source;
  int          group_count = 0;
  int          codeword = -1;
  int          emitted[$];
  int          first_codewords[$];

  gearbox u_gearbox (
    .clk         (clk),
    .rst_n       (rst_n),
    .bit_reverse (bit_reverse),
    .fifo_data   (fifo_data),
    .fifo_empty  (fifo_empty),
    .fifo_read   (fifo_read),
    .grp_data    (grp_data),
    .grp_valid   (grp_valid)
  );

  sh_search u_sh_search (
    .clk         (clk),
    .rst_n       (rst_n),
    .restart     (1'b0),
    .grp_data    (grp_data),
    .grp_valid   (grp_valid),
    .lock        (lock),
    .frame_data  (frame_data),
    .frame_valid (frame_valid),
    .frame_mark  (frame_mark),
    .frame_end   (frame_end),
    .frame_lock  (frame_lock)
  );

  boundary_shifter dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .frame_data  (frame_data),
    .frame_valid (frame_valid),
    .frame_mark  (frame_mark),
    .frame_end   (frame_end),
    .frame_lock  (frame_lock),
    .sym_data    (sym_data),
    .sym_valid   (sym_valid),
    .sym_start   (sym_start),
    .sym_first   (sym_first)
  );

  always #445 clk = !clk;

  assign fifo_empty = head == tail;
  assign fifo_data = words[head % 8192];

  always @(posedge clk) begin
    if (fifo_read && !fifo_empty) head++;
  end

  // PHY words at 9 per 16 core cycles
  task automatic send(logic [63:0] sent[$], int cycles);
    repeat (cycles) begin
      @(posedge clk);
      arrival += 9;
      if (arrival >= 16 && sent.size() != 0) begin
        arrival -= 16;
        words[tail % 8192] = sent.pop_front();
        tail++;
      end
    end
  endtask

  function automatic logic [39:0] codeword_group(int number, int group);
    logic [39:0] value;
    for (int slot = 0; slot < 4; slot++) value[10 * slot +: 10] = source.codewords[number][4 * group + slot];
    return value;
  endfunction

  // sym bus against the vectors or the source's codewords
  always @(posedge clk) begin
    // the padding after the vectors starts one more codeword, which is not judged
    if (sym_valid && use_vectors) begin
      if (vector_index < STREAM_GROUPS && {sym_first, sym_start, sym_data} !== stream_groups[vector_index]) begin
        if (errors < 10) $error("sym group %0d differs", vector_index);
        errors++;
      end
      vector_index++;
    end

    if (sym_valid && !use_vectors) begin
      if (sym_start) begin
        if (codeword >= 0 && group_count != 136) begin
          $error("codeword %0d had %0d groups", codeword, group_count);
          errors++;
        end
        codeword = codeword < 0 ? 0 : codeword;
        while (codeword < source.codewords.size() && codeword_group(codeword, 0) !== sym_data) codeword++;

        // random bits after the last frame still pass while locked
        if (codeword >= source.codewords.size() && emitted.size() != 0 &&
            emitted[emitted.size() - 1] == source.codewords.size() - 1) begin
          codeword = -1;
        end else if (codeword >= source.codewords.size()) begin
          $error("codeword start matches nothing sent");
          errors++;
          codeword = -1;
        end else begin
          emitted.push_back(codeword);
          if (sym_first) first_codewords.push_back(codeword);
        end
        group_count = 0;
      end else if (sym_first) begin
        $error("first flag without start");
        errors++;
      end
      if (codeword >= 0 && group_count < 136 && sym_data !== codeword_group(codeword, group_count)) begin
        if (errors < 10) $error("codeword %0d group %0d differs", codeword, group_count);
        errors++;
      end
      group_count++;
    end
  end

  // a lead in which the first header pattern is the real one
  function automatic void clean_lead(int length);
    bit lead[$];
    logic [9:0] window;
    bit clean;
    do begin
      lead.delete();
      clean = 1'b1;
      for (int index = 0; index < length; index++) lead.push_back(1'($urandom));
      for (int index = 0; index < 10; index++) lead.push_back(HEADER[index]);
      for (int index = 0; index + 10 < lead.size(); index++) begin
        for (int bit_index = 0; bit_index < 10; bit_index++) window[bit_index] = lead[index + bit_index];
        if (window == HEADER) clean = 1'b0;
      end
    end while (!clean);
    for (int index = 0; index < length; index++) source.bits.push_back(lead[index]);
  endfunction

  task automatic run_vectors(bit reversed);
    logic [63:0] sent[$];
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    head = tail;
    vector_index = 0;
    bit_reverse = reversed;
    rst_n = 1'b1;
    for (int index = 0; index < STREAM_WORDS; index++) begin
      sent.push_back(reversed ? reversed_words[index] : stream_words[index]);
    end
    sent.push_back('0);
    send(sent, 1500);
    if (vector_index < STREAM_GROUPS) begin
      $error("%0d sym groups, expected %0d", vector_index, STREAM_GROUPS);
      errors++;
    end
  endtask

  initial begin
    logic [63:0] sent[$];

    $readmemh("tests/cases/frame_stream_phy.hex", stream_words);
    $readmemh("tests/cases/frame_stream_phy_reversed.hex", reversed_words);
    $readmemh("tests/cases/frame_stream_groups.hex", stream_groups);

    // reference vectors, plain and bit reversed
    run_vectors(1'b0);
    run_vectors(1'b1);

    // own stream with lock lost at the header of frame 21, the eighth bad one
    rst_n = 1'b0;
    use_vectors = 1'b0;
    bit_reverse = 1'b0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    source = new();
    clean_lead($urandom_range(5449, 10));
    for (int frame = 0; frame < 44; frame++) source.add_frame(0, frame inside {[14:21]});
    source.add_random_bits(64 * 4);
    while (source.words_ready() > 0) sent.push_back(source.next_word());
    send(sent, 44 * 152 + 100);

    $display("codewords out: %0d to %0d, then %0d to %0d", emitted[0], emitted[15], first_codewords[1],
             emitted[emitted.size() - 1]);
    if (first_codewords.size() != 2 || first_codewords[0] != 5 || first_codewords[1] < 27) begin
      $error("first codewords %p, expected 5 and one after 26", first_codewords);
      errors++;
    end
    for (int index = 0; index < emitted.size(); index++) begin
      if (emitted[index] != (index < 16 ? 5 + index : first_codewords[1] + index - 16)) begin
        $error("codeword %0d out in place %0d", emitted[index], index);
        errors++;
      end
    end
    if (emitted.size() < 16 || emitted[emitted.size() - 1] != 43) begin
      $error("last codeword out %0d, expected 43", emitted.size() ? emitted[emitted.size() - 1] : -1);
      errors++;
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
