module rs_chien_forney_tb;
  import jrx_pkg::*;
  import rs_bench_pkg::*;

  localparam int CODEWORDS = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic solution_done = 1'b0;
  logic [LAMBDA_TERMS-1:0][SYMBOL_WIDTH-1:0] lambda_bus = '0;
  logic [OMEGA_TERMS-1:0][SYMBOL_WIDTH-1:0] omega_bus = '0;
  logic [4:0] locator_length = '0;
  logic [8:0] solution_tag = '0;
  logic read_valid = 1'b0;
  logic read_start = 1'b0;
  logic [8:0] read_tag = '0;

  logic [GROUP_WIDTH-1:0] error_data;
  logic status_valid;
  logic status_fail;
  logic [4:0] status_count;

  logic [GROUP_WIDTH-1:0] expected_error [int];
  logic [6:0] expected_status [int];
  int cycle = 0;
  int statuses = 0;
  int corrected_groups = 0;
  int errors_seen = 0;

  always #5 clk = ~clk;

  rs_chien_forney u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .solution_done  (solution_done),
    .lambda         (lambda_bus),
    .omega          (omega_bus),
    .locator_length (locator_length),
    .solution_tag   (solution_tag),
    .read_valid     (read_valid),
    .read_start     (read_start),
    .read_tag       (read_tag),
    .error_data     (error_data),
    .status_valid   (status_valid),
    .status_fail    (status_fail),
    .status_count   (status_count)
  );

  always @(posedge clk) begin
    logic [GROUP_WIDTH-1:0] error_reference;
    cycle <= cycle + 1;
    if (rst_n) begin
      error_reference = expected_error.exists(cycle) ? expected_error[cycle] : '0;
      if (error_data !== error_reference) begin
        $error("cycle %0d error data %h expected %h", cycle, error_data, error_reference);
        errors_seen++;
      end
      if (error_reference != '0) begin
        corrected_groups++;
      end
      if (status_valid !== expected_status.exists(cycle)) begin
        $error("cycle %0d status valid %b", cycle, status_valid);
        errors_seen++;
      end else if (status_valid) begin
        statuses++;
        if ({status_fail, status_count} !== expected_status[cycle][5:0]) begin
          $error("cycle %0d status fail %b count %0d expected %b %0d", cycle, status_fail, status_count,
                 expected_status[cycle][5], expected_status[cycle][4:0]);
          errors_seen++;
        end
      end
    end
  end

  // one codeword: the solution first, then its groups with idle cycles
  task automatic run_codeword(input int errors, input int idle_percent, input bit solved, input int groups);
    decoded_case item;
    item = new(errors);
    run_case(item, idle_percent, solved, groups);
  endtask

  task automatic run_case(input decoded_case item, input int idle_percent, input bit solved, input int groups);
    logic [8:0] tag;
    tag = 9'($urandom);

    if (solved) begin
      @(negedge clk);
      solution_done = 1'b1;
      solution_tag = tag;
      locator_length = 5'(item.length);
      for (int j = 0; j < LAMBDA_TERMS; j++) begin
        lambda_bus[j] = item.lambda[j];
      end
      for (int j = 0; j < OMEGA_TERMS; j++) begin
        omega_bus[j] = item.omega[j];
      end
      @(negedge clk);
      solution_done = 1'b0;
    end

    for (int group = 0; group < groups; group++) begin
      while ($urandom_range(99) < idle_percent) begin
        @(negedge clk);
        read_valid = 1'b0;
        read_start = 1'b0;
        read_tag = 9'($urandom);
      end
      @(negedge clk);
      read_valid = 1'b1;
      read_start = (group == 0);
      read_tag = (group == 0) ? tag : 9'($urandom);
      if (solved && !item.early_fail) begin
        for (int slot = 0; slot < GROUP_SYMBOLS; slot++) begin
          expected_error[cycle+FORNEY_LATENCY][SYMBOL_WIDTH*slot+:SYMBOL_WIDTH] =
            item.correction[CODE_LENGTH-1-GROUP_SYMBOLS*group-slot];
        end
      end
      if (solved && group == CODEWORD_GROUPS - 1) begin
        expected_status[cycle+FORNEY_LATENCY] = {1'b1, item.fail, item.fail ? 5'd0 : 5'(item.roots)};
      end
    end
  endtask

  initial begin
    decoded_case model_cases [$];
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
      run_codeword($urandom_range(CORRECTABLE), (codeword % 3) * 5, 1'b1, CODEWORD_GROUPS);
    end
    run_codeword(CORRECTABLE, 0, 1'b1, CODEWORD_GROUPS);
    run_codeword(0, 0, 1'b1, CODEWORD_GROUPS);

    // uncorrectable codewords
    for (int codeword = 0; codeword < 6; codeword++) begin
      run_codeword(CORRECTABLE + 1 + $urandom_range(8), 0, 1'b1, CODEWORD_GROUPS);
    end

    // cut short and never solved, then one without a solution
    run_codeword(4, 0, 1'b0, 50);
    run_codeword(4, 0, 1'b1, CODEWORD_GROUPS);
    run_codeword(4, 0, 1'b0, CODEWORD_GROUPS);
    run_codeword(2, 0, 1'b1, CODEWORD_GROUPS);

    // cases of the reference model
    load_model_cases(model_cases);
    foreach (model_cases[number]) begin
      run_case(model_cases[number], 0, 1'b1, CODEWORD_GROUPS);
    end

    @(negedge clk);
    read_valid = 1'b0;
    read_start = 1'b0;
    repeat (FORNEY_LATENCY + 3) @(negedge clk);

    $display("%0d codeword verdicts and %0d corrected groups checked", statuses, corrected_groups);
    if (statuses != expected_status.size()) begin
      $error("%0d verdicts, expected %0d", statuses, expected_status.size());
      errors_seen++;
    end
    report(errors_seen);
    $finish;
  end

endmodule
