module rs_chien_forney_tb;
  import jrx_pkg::*;
  import rs_bench_pkg::*;

  localparam int CODEWORDS = 16;
  localparam int START_DISTANCE = BUFFER_DELAY - CHIEN_LEAD;
  localparam int VALUE_DELAY = 7;
  localparam int VERDICT_DELAY = VALUE_DELAY + CODEWORD_GROUPS - 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic solution_done = 1'b0;
  logic [LAMBDA_TERMS-1:0][SYMBOL_WIDTH-1:0] lambda_bus = '0;
  logic [OMEGA_TERMS-1:0][SYMBOL_WIDTH-1:0] omega_bus = '0;
  logic [4:0] locator_length = '0;
  logic [8:0] solution_tag = '0;
  logic [8:0] write_tag = '0;

  logic error_valid;
  logic error_sequence;
  logic [7:0] error_group;
  logic [GROUP_WIDTH-1:0] error_data;
  logic verdict_valid;
  logic [8:0] verdict_tag;
  logic verdict_fail;
  logic [4:0] verdict_count;

  logic [GROUP_WIDTH+8:0] expected_error [int];
  logic [14:0] expected_verdict [int];
  int cycle = 0;
  int passes = 0;
  int verdicts = 0;
  int error_groups = 0;
  int errors_seen = 0;
  int next_start = 0;

  always #5 clk = ~clk;

  rs_chien_forney u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .solution_done  (solution_done),
    .lambda         (lambda_bus),
    .omega          (omega_bus),
    .locator_length (locator_length),
    .solution_tag   (solution_tag),
    .write_tag      (write_tag),
    .error_valid    (error_valid),
    .error_sequence (error_sequence),
    .error_group    (error_group),
    .error_data     (error_data),
    .verdict_valid  (verdict_valid),
    .verdict_tag    (verdict_tag),
    .verdict_fail   (verdict_fail),
    .verdict_count  (verdict_count)
  );

  always @(posedge clk) begin
    cycle <= cycle + 1;
    write_tag <= write_tag + 1'b1;
    if (rst_n) begin
      if (error_valid !== expected_error.exists(cycle)) begin
        $error("cycle %0d error valid %b", cycle, error_valid);
        errors_seen++;
      end else if (error_valid) begin
        error_groups++;
        if ({error_sequence, error_group, error_data} !== expected_error[cycle]) begin
          $error("cycle %0d error %b %0d %h, expected %h", cycle, error_sequence, error_group, error_data,
                 expected_error[cycle]);
          errors_seen++;
        end
      end
      if (verdict_valid !== expected_verdict.exists(cycle)) begin
        $error("cycle %0d verdict valid %b", cycle, verdict_valid);
        errors_seen++;
      end else if (verdict_valid) begin
        verdicts++;
        if ({verdict_tag, verdict_fail, verdict_count} !== expected_verdict[cycle]) begin
          $error("cycle %0d verdict tag %h fail %b count %0d, expected %h", cycle, verdict_tag, verdict_fail,
                 verdict_count, expected_verdict[cycle]);
          errors_seen++;
        end
      end
    end
  end

  // a solution comes lead cycles before its pass, and a pass starts at least one codeword after the last
  task automatic run_pass(input decoded_case item, input int lead, input int gap);
    int done_cycle;
    int start;
    bit pass_sequence;

    while (cycle + 1 + lead < next_start + gap) begin
      @(negedge clk);
    end
    @(negedge clk);
    done_cycle = cycle;
    start = done_cycle + lead;
    solution_done = 1'b1;
    solution_tag = 9'(write_tag + lead - START_DISTANCE);
    locator_length = 5'(item.length);
    for (int j = 0; j < LAMBDA_TERMS; j++) begin
      lambda_bus[j] = item.lambda[j];
    end
    for (int j = 0; j < OMEGA_TERMS; j++) begin
      omega_bus[j] = item.omega[j];
    end

    if (lead > 0) begin
      passes++;
      pass_sequence = passes[0];
      next_start = start + CODEWORD_GROUPS;
      for (int group = 0; group < CODEWORD_GROUPS; group++) begin
        logic [GROUP_WIDTH-1:0] values;
        for (int slot = 0; slot < GROUP_SYMBOLS; slot++) begin
          values[SYMBOL_WIDTH*slot+:SYMBOL_WIDTH] = item.correction[CODE_LENGTH-1-GROUP_SYMBOLS*group-slot];
        end
        if (!item.early_fail && values != '0) begin
          expected_error[start+VALUE_DELAY+group] = {pass_sequence, 8'(group), values};
        end
      end
      expected_verdict[start+VERDICT_DELAY] = {solution_tag, item.fail, item.fail ? 5'd0 : 5'(item.roots)};
    end

    // the solution stays on its bus until the next, as the key-equation registers hold it
    @(negedge clk);
    solution_done = 1'b0;
  endtask

  initial begin
    decoded_case model_cases [$];
    decoded_case item;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // correctable, passes back to back or apart
    for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
      item = new($urandom_range(CORRECTABLE));
      run_pass(item, $urandom_range(80, 1), (codeword % 3) * 7);
    end
    item = new(CORRECTABLE);
    run_pass(item, 1, 0);
    item = new(0);
    run_pass(item, 200, 0);

    // uncorrectable
    for (int codeword = 0; codeword < 16; codeword++) begin
      item = new(CORRECTABLE + 1 + $urandom_range(8));
      run_pass(item, $urandom_range(80, 1), 0);
    end

    // a solution after its start slot is dropped
    item = new(4);
    run_pass(item, 0, 0);
    item = new(3);
    run_pass(item, 40, 0);

    // cases of the reference model
    load_model_cases(model_cases);
    foreach (model_cases[number]) begin
      run_pass(model_cases[number], $urandom_range(80, 1), 0);
    end

    repeat (next_start - cycle + VERDICT_DELAY + 3) @(negedge clk);

    $display("%0d passes, %0d verdicts and %0d error groups checked", passes, verdicts, error_groups);
    if (verdicts != expected_verdict.size() || error_groups != expected_error.size()) begin
      $error("%0d verdicts and %0d error groups, expected %0d and %0d", verdicts, error_groups,
             expected_verdict.size(), expected_error.size());
      errors_seen++;
    end
    report(errors_seen);
    $finish;
  end

endmodule
