module rs_syndrome_tb;
  import jrx_pkg::*;
  import rs_bench_pkg::*;

  localparam int CODEWORDS = 12;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [GROUP_WIDTH-1:0] sym_data = '0;
  logic sym_valid = 1'b0;
  logic sym_start = 1'b0;
  logic [8:0] group_tag = '0;

  logic syndrome_valid;
  logic [PARITY_LENGTH-1:0][SYMBOL_WIDTH-1:0] syndrome_bus;
  logic [8:0] syndrome_tag;

  syndrome_t expected [$];
  logic [8:0] expected_tag [$];
  syndrome_t model_syndromes [$];
  decoded_case model_cases [$];
  int results = 0;
  int errors_seen = 0;

  always #5 clk = ~clk;

  rs_syndrome u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .sym_data       (sym_data),
    .sym_valid      (sym_valid),
    .sym_start      (sym_start),
    .group_tag      (group_tag),
    .syndrome_valid (syndrome_valid),
    .syndrome       (syndrome_bus),
    .syndrome_tag   (syndrome_tag)
  );

  always @(posedge clk) begin
    group_tag <= group_tag + 1'b1;
  end

  always @(posedge clk) begin
    syndrome_t reference;
    logic [8:0] reference_tag;
    if (rst_n && syndrome_valid) begin
      results++;
      if (expected.size() == 0) begin
        $error("unexpected syndromes");
        errors_seen++;
      end else begin
        reference = expected.pop_front();
        reference_tag = expected_tag.pop_front();
        for (int i = 0; i < PARITY_LENGTH; i++) begin
          if (syndrome_bus[i] !== reference[i]) begin
            $error("S%0d %h expected %h", i, syndrome_bus[i], reference[i]);
            errors_seen++;
          end
        end
        if (syndrome_tag !== reference_tag) begin
          $error("tag %h expected %h", syndrome_tag, reference_tag);
          errors_seen++;
        end
      end
    end
  end

  // sends groups of a codeword, with idle cycles at the given rate in percent
  task automatic send(const ref codeword_t c, input int groups, input int idle_percent);
    syndrome_t s;
    for (int group = 0; group < groups; group++) begin
      while ($urandom_range(99) < idle_percent) begin
        @(negedge clk);
        sym_valid = 1'b0;
        sym_start = 1'b0;
        sym_data = 'x;
      end
      @(negedge clk);
      if (group == 0 && groups == CODEWORD_GROUPS) begin
        if (model_syndromes.size() > 0) begin
          s = model_syndromes.pop_front();
        end else begin
          syndromes(c, s);
        end
        expected.push_back(s);
        expected_tag.push_back(group_tag);
      end
      sym_valid = 1'b1;
      sym_start = (group == 0);
      for (int slot = 0; slot < GROUP_SYMBOLS; slot++) begin
        sym_data[SYMBOL_WIDTH*slot+:SYMBOL_WIDTH] = c[CODE_LENGTH-1-GROUP_SYMBOLS*group-slot];
      end
    end
  endtask

  initial begin
    codeword_t word;
    codeword_t pattern;
    int sent;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    sent = 0;

    // back to back, then at about line rate
    for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
      random_codeword(word);
      add_errors(word, $urandom_range(20), pattern);
      send(word, CODEWORD_GROUPS, (codeword < CODEWORDS / 2) ? 0 : 10);
      sent++;
    end

    // cut short, then a whole codeword straight after
    random_codeword(word);
    send(word, 70, 0);
    random_codeword(word);
    add_errors(word, 3, pattern);
    send(word, CODEWORD_GROUPS, 0);
    sent++;
    random_codeword(word);
    send(word, 135, 5);
    @(negedge clk);
    sym_valid = 1'b0;
    repeat (20) @(negedge clk);

    random_codeword(word);
    send(word, CODEWORD_GROUPS, 0);
    sent++;
    @(negedge clk);
    sym_valid = 1'b0;
    repeat (5) @(negedge clk);

    // cases of the reference model
    load_model_cases(model_cases);
    foreach (model_cases[number]) begin
      model_syndromes.push_back(model_cases[number].syndrome);
      send(model_cases[number].word, CODEWORD_GROUPS, 0);
      sent++;
    end
    @(negedge clk);
    sym_valid = 1'b0;
    repeat (5) @(negedge clk);

    if (results != sent || expected.size() != 0) begin
      $error("%0d syndrome sets for %0d codewords", results, sent);
      errors_seen++;
    end
    $display("%0d syndrome sets checked", results);
    report(errors_seen);
    $finish;
  end

endmodule
