module rs_corrector_tb;
  import jrx_pkg::*;
  import rs_bench_pkg::*;

  typedef struct packed {
    logic [GROUP_WIDTH-1:0] data;
    logic valid;
    logic start;
    logic first;
    logic [8:0] tag;
  } read_t;

  typedef struct packed {
    logic valid;
    logic sequence_bit;
    logic [7:0] group;
    logic [GROUP_WIDTH-1:0] data;
  } error_t;

  typedef struct packed {
    logic valid;
    logic [8:0] tag;
    logic fail;
    logic [4:0] count;
  } verdict_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  read_t read_bus = '0;
  error_t error_bus = '0;
  verdict_t verdict_bus = '0;
  cor_bus_t observed;

  read_t read_plan [int];
  error_t error_plan [int];
  verdict_t verdict_plan [int];
  cor_bus_t expected [int];
  int cycle = 0;
  int plan_cycle = 0;
  int last_cycle = 0;
  int decoded = 0;
  int groups_out = 0;
  int groups_changed = 0;
  int failed_with_values = 0;
  int errors_seen = 0;

  always #5 clk = ~clk;

  rs_corrector u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .read_data      (read_bus.data),
    .read_valid     (read_bus.valid),
    .read_start     (read_bus.start),
    .read_first     (read_bus.first),
    .read_tag       (read_bus.tag),
    .error_valid    (error_bus.valid),
    .error_sequence (error_bus.sequence_bit),
    .error_group    (error_bus.group),
    .error_data     (error_bus.data),
    .verdict_valid  (verdict_bus.valid),
    .verdict_tag    (verdict_bus.tag),
    .verdict_fail   (verdict_bus.fail),
    .verdict_count  (verdict_bus.count),
    .cor_data       (observed.data),
    .cor_valid      (observed.valid),
    .cor_start      (observed.start),
    .cor_first      (observed.first),
    .cor_half       (observed.half),
    .cor_done       (observed.done),
    .cor_corrected  (observed.corrected),
    .cor_fail       (observed.fail)
  );

  always @(posedge clk) begin
    cor_bus_t reference;
    cycle <= cycle + 1;
    reference = expected.exists(cycle) ? expected[cycle] : '0;
    if (rst_n) begin
      if (!cor_bus_matches(observed, reference, $sformatf("cycle %0d", cycle))) begin
        errors_seen++;
      end
      groups_out += observed.valid;
    end
  end

  always @(negedge clk) begin
    read_bus = read_plan.exists(cycle) ? read_plan[cycle] : '{data: 'x, tag: 9'(cycle), default: 1'b0};
    error_bus = error_plan.exists(cycle) ? error_plan[cycle] : '{data: 'x, group: 'x, sequence_bit: 1'bx, default: 1'b0};
    verdict_bus = verdict_plan.exists(cycle) ? verdict_plan[cycle] : '{tag: 'x, fail: 1'bx, count: 'x, default: 1'b0};
  end

  // plans the reads of one codeword from plan_cycle on. Its error values come at the latest
  // times that the search gives them, and its verdict one cycle before its first group.
  task automatic plan(input int groups, input int idle_percent, input bit first, input bit solved,
                      input int error_groups, input bit fail);
    logic [GROUP_WIDTH-1:0] values [CODEWORD_GROUPS];
    int start;
    int placed;
    cor_bus_t result;

    foreach (values[group]) begin
      values[group] = '0;
    end
    placed = 0;
    while (placed < error_groups) begin
      int group;
      group = $urandom_range(CODEWORD_GROUPS - 1);
      if (values[group] == '0) begin
        for (int slot = 0; slot < GROUP_SYMBOLS; slot++) begin
          if ($urandom_range(2) == 0 || slot == 0) begin
            values[group][SYMBOL_WIDTH*slot+:SYMBOL_WIDTH] = SYMBOL_WIDTH'($urandom_range(1023, 1));
          end
        end
        placed++;
      end
    end

    start = plan_cycle;
    if (solved) begin
      decoded++;
      for (int group = 0; group < CODEWORD_GROUPS; group++) begin
        if (values[group] != '0) begin
          error_plan[start-CODEWORD_GROUPS+group] = '{valid: 1'b1, sequence_bit: decoded[0], group: 8'(group),
                                                     data: values[group]};
        end
      end
      verdict_plan[start-1] = '{valid: 1'b1, tag: 9'(start), fail: fail,
                                count: fail ? 5'd0 : 5'($urandom_range(CORRECTABLE))};
      if (fail && error_groups > 0) begin
        failed_with_values++;
      end
    end

    for (int group = 0; group < groups; group++) begin
      while (group > 0 && $urandom_range(99) < idle_percent) begin
        plan_cycle++;
      end
      read_plan[plan_cycle] = '{data: GROUP_WIDTH'({$urandom, $urandom}), valid: 1'b1, start: (group == 0),
                                first: (group == 0) && first, tag: 9'(plan_cycle)};
      result = '0;
      result.data = read_plan[plan_cycle].data;
      if (solved && !fail) begin
        result.data ^= values[group];
        groups_changed += (values[group] != '0) && (group <= HALF_GROUP);
      end
      result.valid = (group <= HALF_GROUP);
      result.start = (group == 0);
      result.first = (group == 0) && first;
      result.half = (group == HALF_GROUP);
      if (solved && group == CODEWORD_GROUPS - 1) begin
        result.done = 1'b1;
        result.fail = fail;
        result.corrected = verdict_plan[start-1].count;
      end
      expected[plan_cycle+1] = result;
      plan_cycle++;
    end
  endtask

  initial begin
    plan_cycle = 10 + CODEWORD_GROUPS;

    // back to back and with idle cycles, a failure among them
    plan(CODEWORD_GROUPS, 0, 1'b1, 1'b1, 15, 1'b0);
    plan(CODEWORD_GROUPS, 0, 1'b0, 1'b1, 15, 1'b0);
    plan(CODEWORD_GROUPS, 10, 1'b0, 1'b1, 15, 1'b1);
    plan(CODEWORD_GROUPS, 0, 1'b0, 1'b1, 4, 1'b0);
    for (int codeword = 0; codeword < 12; codeword++) begin
      plan(CODEWORD_GROUPS, (codeword % 2) * 10, 1'b0, 1'b1, $urandom_range(CORRECTABLE), ($urandom_range(3) == 0));
    end

    // cut short, never solved, then the next one solved
    plan(90, 5, 1'b0, 1'b0, 0, 1'b0);
    plan(CODEWORD_GROUPS, 0, 1'b1, 1'b1, 7, 1'b0);
    plan(CODEWORD_GROUPS, 0, 1'b0, 1'b0, 0, 1'b0);
    plan(CODEWORD_GROUPS, 20, 1'b0, 1'b1, 15, 1'b1);
    plan(CODEWORD_GROUPS, 0, 1'b0, 1'b1, 0, 1'b0);
    last_cycle = plan_cycle;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    while (cycle < last_cycle + 3) begin
      @(negedge clk);
    end

    $display("%0d message groups checked, %0d of them corrected, %0d failed codewords with values",
             groups_out, groups_changed, failed_with_values);
    if (groups_out != 20 * (HALF_GROUP + 1) + 90 || failed_with_values < 2) begin
      $error("%0d message groups, expected %0d", groups_out, 20 * (HALF_GROUP + 1) + 90);
      errors_seen++;
    end
    report(errors_seen);
    $finish;
  end

endmodule
