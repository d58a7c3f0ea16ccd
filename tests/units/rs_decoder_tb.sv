module rs_decoder_tb;
  import jrx_pkg::*;
  import rs_bench_pkg::*;

  localparam int SIZES = 3;
  localparam int CELL_COUNTS [SIZES] = '{12, 16, 24};
  localparam int DECODER_LATENCY = BUFFER_DELAY + 2;
  localparam int LINE_RATE_GAPS = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [GROUP_WIDTH-1:0] sym_data = '0;
  logic sym_valid = 1'b0;
  logic sym_start = 1'b0;
  logic sym_first = 1'b0;

  cor_bus_t observed [SIZES];
  cor_bus_t expected [int];
  int cycle = 0;
  int reset_cycle = 0;
  int codewords_done [SIZES];
  int failures_flagged [SIZES];
  int deepest_queue [SIZES] = '{default: 0};
  int passed_as_received = 0;
  int errors_seen = 0;

  always #5 clk = ~clk;

  for (genvar size = 0; size < SIZES; size++) begin : g_size
    rs_decoder #(
      .KES_CELLS (CELL_COUNTS[size])
    ) u_dut (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (1'b0),
      .sym_data      (sym_data),
      .sym_valid     (sym_valid),
      .sym_start     (sym_start),
      .sym_first     (sym_first),
      .cor_data      (observed[size].data),
      .cor_valid     (observed[size].valid),
      .cor_start     (observed[size].start),
      .cor_first     (observed[size].first),
      .cor_half      (observed[size].half),
      .cor_done      (observed[size].done),
      .cor_corrected (observed[size].corrected),
      .cor_fail      (observed[size].fail)
    );

    // every output cycle against the input of DECODER_LATENCY cycles before
    always @(posedge clk) begin
      cor_bus_t reference;
      reference = expected.exists(cycle) ? expected[cycle] : '0;
      if (cycle > reset_cycle + 2) begin
        if (!cor_bus_matches(observed[size], reference, $sformatf("cells %0d cycle %0d", CELL_COUNTS[size], cycle))) begin
          errors_seen++;
        end
        if (observed[size].done) begin
          codewords_done[size]++;
          failures_flagged[size] += observed[size].fail;
        end
      end
    end

    // a solution must come before its search slot and never overwrite one still waiting
    always @(posedge clk) begin
      if (rst_n && u_dut.u_chien_forney.solution_done) begin
        if (u_dut.u_chien_forney.pending || !u_dut.u_chien_forney.in_time) begin
          $error("cells %0d cycle %0d: solution late or overwriting one that waits", CELL_COUNTS[size], cycle);
          errors_seen++;
        end
      end
      if (rst_n && u_dut.u_corrector.entry_count > deepest_queue[size]) begin
        deepest_queue[size] = u_dut.u_corrector.entry_count;
      end
      if (rst_n && u_dut.u_corrector.entry_count > ERROR_QUEUE_DEPTH) begin
        $error("cells %0d cycle %0d: error queue overflow", CELL_COUNTS[size], cycle);
        errors_seen++;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      reset_cycle <= cycle;
    end
  end

  // sends groups with idle cycles and records what the cor bus must show. A positive gaps
  // spreads that many idle cycles at random inside the codeword, as the gearbox does at line rate.
  task automatic send(input int errors, input int groups, input int gaps, input bit first);
    decoded_case item;
    item = new(errors);
    send_case(item, groups, gaps, first);
  endtask

  task automatic send_case(input decoded_case item, input int groups, input int gaps, input bit first);
    cor_bus_t result;
    bit gap_before [CODEWORD_GROUPS];
    bit corrected;
    int placed;

    foreach (gap_before[group]) begin
      gap_before[group] = 1'b0;
    end
    placed = 0;
    while (placed < gaps) begin
      int group;
      group = $urandom_range(CODEWORD_GROUPS - 1, 1);
      if (!gap_before[group]) begin
        gap_before[group] = 1'b1;
        placed++;
      end
    end

    // only a whole codeword that the decoder can correct is changed
    corrected = (groups == CODEWORD_GROUPS) && !item.fail;
    if (groups == CODEWORD_GROUPS && item.fail && item.roots > 0) begin
      passed_as_received++;
    end

    for (int group = 0; group < groups; group++) begin
      if (gap_before[group]) begin
        @(negedge clk);
        sym_valid = 1'b0;
        sym_start = 1'b0;
        sym_first = 1'b0;
        sym_data = 'x;
      end
      @(negedge clk);
      sym_valid = 1'b1;
      sym_start = (group == 0);
      sym_first = (group == 0) && first;
      result = '0;
      for (int slot = 0; slot < GROUP_SYMBOLS; slot++) begin
        int position;
        position = CODE_LENGTH - 1 - GROUP_SYMBOLS * group - slot;
        sym_data[SYMBOL_WIDTH*slot+:SYMBOL_WIDTH] = item.word[position];
        if (corrected) begin
          result.data[SYMBOL_WIDTH*slot+:SYMBOL_WIDTH] = item.word[position] ^ item.correction[position];
        end else begin
          result.data[SYMBOL_WIDTH*slot+:SYMBOL_WIDTH] = item.word[position];
        end
      end
      result.valid = (group <= HALF_GROUP);
      result.start = sym_start;
      result.first = sym_first;
      result.half = (group == HALF_GROUP);
      if (groups == CODEWORD_GROUPS && group == CODEWORD_GROUPS - 1) begin
        result.done = 1'b1;
        result.fail = item.fail;
        result.corrected = item.fail ? 5'd0 : 5'(item.roots);
      end
      expected[cycle+DECODER_LATENCY] = result;
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      sym_valid = 1'b0;
      sym_start = 1'b0;
      sym_first = 1'b0;
      sym_data = 'x;
    end
  endtask

  initial begin
    decoded_case model_cases [$];
    int expected_done;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // line rate with the first codeword after lock
    send(3, CODEWORD_GROUPS, LINE_RATE_GAPS, 1'b1);
    for (int codeword = 0; codeword < 6; codeword++) begin
      send($urandom_range(CORRECTABLE), CODEWORD_GROUPS, LINE_RATE_GAPS, 1'b0);
    end

    // full rate, back to back
    for (int codeword = 0; codeword < 8; codeword++) begin
      send((codeword == 0) ? CORRECTABLE : $urandom_range(CORRECTABLE + 4), CODEWORD_GROUPS, 0, 1'b0);
    end

    // uncorrectable among correctable, at both rates
    for (int codeword = 0; codeword < 12; codeword++) begin
      send((codeword % 2 == 0) ? $urandom_range(CORRECTABLE + 5, CORRECTABLE + 1) : $urandom_range(CORRECTABLE),
           CODEWORD_GROUPS, (codeword < 6) ? 0 : LINE_RATE_GAPS, 1'b0);
    end

    // lock lost in mid-codeword, relock
    send(2, 60, 6, 1'b0);
    idle(400);
    send(5, CODEWORD_GROUPS, LINE_RATE_GAPS, 1'b1);
    send(0, CODEWORD_GROUPS, LINE_RATE_GAPS, 1'b0);

    // cut short by a new start
    send(1, 3, 0, 1'b0);
    send(6, CODEWORD_GROUPS, 0, 1'b0);
    send(CORRECTABLE + 2, CODEWORD_GROUPS, 0, 1'b0);

    // cases of the reference model, back to back
    load_model_cases(model_cases);
    foreach (model_cases[number]) begin
      send_case(model_cases[number], CODEWORD_GROUPS, 0, 1'b0);
    end

    // reset in mid-codeword drops everything in flight
    send(4, 70, 0, 1'b0);
    @(negedge clk);
    rst_n = 1'b0;
    sym_valid = 1'b0;
    sym_start = 1'b0;
    foreach (expected[output_cycle]) begin
      if (output_cycle > cycle) begin
        expected.delete(output_cycle);
      end
    end
    idle(3);
    rst_n = 1'b1;
    send(5, CODEWORD_GROUPS, LINE_RATE_GAPS, 1'b1);
    send(9, CODEWORD_GROUPS, 0, 1'b0);
    idle(DECODER_LATENCY + 10);

    foreach (expected[output_cycle]) begin
      expected_done += expected[output_cycle].done;
    end

    for (int size = 0; size < SIZES; size++) begin
      $display("cells %0d: %0d codewords, %0d flagged uncorrectable", CELL_COUNTS[size], codewords_done[size],
               failures_flagged[size]);
      if (codewords_done[size] != expected_done) begin
        $error("cells %0d finished %0d codewords, expected %0d", CELL_COUNTS[size], codewords_done[size],
               expected_done);
        errors_seen++;
      end
    end
    for (int size = 0; size < SIZES; size++) begin
      $display("cells %0d: at most %0d error groups queued", CELL_COUNTS[size], deepest_queue[size]);
    end
    $display("%0d uncorrectable codewords with roots found passed as received", passed_as_received);
    if (passed_as_received == 0) begin
      $error("no uncorrectable codeword had roots, so none could have been partly corrected");
      errors_seen++;
    end
    $display("latency %0d cycles from sym to cor", DECODER_LATENCY);
    report(errors_seen);
    $finish;
  end

endmodule
