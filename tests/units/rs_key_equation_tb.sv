module rs_key_equation_tb;
  import jrx_pkg::*;
  import rs_bench_pkg::*;

  localparam int SIZES = 6;
  localparam int CELL_COUNTS [SIZES] = '{12, 13, 16, 17, 23, 24};
  localparam int CODEWORDS = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic syndrome_valid = 1'b0;
  logic [PARITY_LENGTH-1:0][SYMBOL_WIDTH-1:0] syndrome_bus;
  logic [8:0] syndrome_tag;

  logic [SIZES-1:0] done;
  logic [LAMBDA_TERMS-1:0][SYMBOL_WIDTH-1:0] lambda_bus [SIZES];
  logic [OMEGA_TERMS-1:0][SYMBOL_WIDTH-1:0] omega_bus [SIZES];
  logic [4:0] locator_length [SIZES];
  logic [8:0] solution_tag [SIZES];

  int errors_seen = 0;
  int results [SIZES];
  int start_cycle;
  int cycle = 0;
  int solve_cycles [SIZES];

  syndrome_t syndrome;
  lambda_t lambda_expected;
  omega_t omega_expected;
  int length_expected;
  logic [8:0] tag_expected;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  for (genvar size = 0; size < SIZES; size++) begin : g_size
    rs_key_equation #(
      .KES_CELLS (CELL_COUNTS[size])
    ) u_dut (
      .clk            (clk),
      .rst_n          (rst_n),
      .syndrome_valid (syndrome_valid),
      .syndrome       (syndrome_bus),
      .syndrome_tag   (syndrome_tag),
      .done           (done[size]),
      .lambda         (lambda_bus[size]),
      .omega          (omega_bus[size]),
      .locator_length (locator_length[size]),
      .solution_tag   (solution_tag[size])
    );

    always @(posedge clk) begin
      if (rst_n && done[size]) begin
        results[size]++;
        solve_cycles[size] = cycle - start_cycle;
        for (int j = 0; j < LAMBDA_TERMS; j++) begin
          if (lambda_bus[size][j] !== lambda_expected[j]) begin
            $error("cells %0d lambda[%0d] %h expected %h", CELL_COUNTS[size], j, lambda_bus[size][j], lambda_expected[j]);
            errors_seen++;
          end
        end
        for (int j = 0; j < OMEGA_TERMS; j++) begin
          if (omega_bus[size][j] !== omega_expected[j]) begin
            $error("cells %0d omega[%0d] %h expected %h", CELL_COUNTS[size], j, omega_bus[size][j], omega_expected[j]);
            errors_seen++;
          end
        end
        if (locator_length[size] !== 5'(length_expected) || solution_tag[size] !== tag_expected) begin
          $error("cells %0d length %0d tag %h expected %0d %h", CELL_COUNTS[size], locator_length[size],
                 solution_tag[size], length_expected, tag_expected);
          errors_seen++;
        end
      end
    end
  end

  task automatic apply(input int errors, input int spacing);
    decoded_case item;
    item = new(errors);
    if (errors <= CORRECTABLE && (item.fail || item.correction != item.pattern)) begin
      $error("reference failed on %0d errors", errors);
      errors_seen++;
    end
    if (errors > CORRECTABLE && !item.fail && item.correction == item.pattern) begin
      $error("reference corrected %0d errors", errors);
      errors_seen++;
    end
    apply_case(item, spacing);
  endtask

  task automatic apply_case(input decoded_case item, input int spacing);
    syndrome = item.syndrome;
    lambda_expected = item.lambda;
    omega_expected = item.omega;
    length_expected = item.length;
    tag_expected = 9'($urandom);
    @(negedge clk);
    syndrome_valid = 1'b1;
    syndrome_tag = tag_expected;
    for (int i = 0; i < PARITY_LENGTH; i++) begin
      syndrome_bus[i] = syndrome[i];
    end
    start_cycle = cycle;
    @(negedge clk);
    syndrome_valid = 1'b0;
    syndrome_bus = 'x;
    repeat (spacing - 1) @(negedge clk);
  endtask

  initial begin
    int expected_results;
    decoded_case model_cases [$];
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // sets at the lane's fastest spacing
    for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
      apply($urandom_range(CORRECTABLE + 3), (codeword % 2 == 0) ? 136 : 137);
    end
    apply(0, 136);
    apply(CORRECTABLE, 136);
    expected_results = CODEWORDS + 2;

    // a new set during a solution replaces it
    apply(3, 20);
    apply(7, 140);
    expected_results++;

    // cases of the reference model
    load_model_cases(model_cases);
    foreach (model_cases[number]) begin
      apply_case(model_cases[number], 137);
    end
    expected_results += model_cases.size();

    for (int size = 0; size < SIZES; size++) begin
      $display("cells %0d: %0d results, %0d cycles from syndromes to done", CELL_COUNTS[size], results[size],
               solve_cycles[size]);
      if (results[size] != expected_results) begin
        $error("cells %0d gave %0d results, expected %0d", CELL_COUNTS[size], results[size], expected_results);
        errors_seen++;
      end
    end
    report(errors_seen);
    $finish;
  end

endmodule
