module rs_corrector_tb;
  import jrx_pkg::*;
  import rs_bench_pkg::*;

  localparam int LATENCY = FORNEY_LATENCY + 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [GROUP_WIDTH-1:0] read_data = '0;
  logic read_valid = 1'b0;
  logic read_start = 1'b0;
  logic read_first = 1'b0;
  logic [GROUP_WIDTH-1:0] error_data = '0;
  logic status_valid = 1'b0;
  logic status_fail = 1'b0;
  logic [4:0] status_count = '0;
  cor_bus_t observed;

  cor_bus_t expected [int];
  logic [GROUP_WIDTH+6:0] error_schedule [int];
  int cycle = 0;
  int groups_out = 0;
  int errors_seen = 0;

  always #5 clk = ~clk;

  rs_corrector u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_data     (read_data),
    .read_valid    (read_valid),
    .read_start    (read_start),
    .read_first    (read_first),
    .error_data    (error_data),
    .status_valid  (status_valid),
    .status_fail   (status_fail),
    .status_count  (status_count),
    .cor_data      (observed.data),
    .cor_valid     (observed.valid),
    .cor_start     (observed.start),
    .cor_first     (observed.first),
    .cor_half      (observed.half),
    .cor_done      (observed.done),
    .cor_corrected (observed.corrected),
    .cor_fail      (observed.fail)
  );

  always @(posedge clk) begin
    cor_bus_t reference;
    cycle <= cycle + 1;
    reference = expected.exists(cycle) ? expected[cycle] : '0;
    if (rst_n && cycle > 3) begin
      if (!cor_bus_matches(observed, reference, $sformatf("cycle %0d", cycle))) begin
        errors_seen++;
      end
      groups_out += observed.valid;
    end
  end

  // error values and verdicts arrive FORNEY_LATENCY cycles after their group
  always @(negedge clk) begin
    {error_data, status_valid, status_fail, status_count} = error_schedule.exists(cycle) ?
                                                             error_schedule[cycle] : '0;
  end

  task automatic send(input int groups, input int idle_percent, input bit first, input bit fail);
    cor_bus_t result;
    logic [GROUP_WIDTH-1:0] errors;
    for (int group = 0; group < groups; group++) begin
      while ($urandom_range(99) < idle_percent) begin
        @(negedge clk);
        read_valid = 1'b0;
        read_start = 1'b0;
        read_first = 1'b0;
      end
      @(negedge clk);
      read_valid = 1'b1;
      read_start = (group == 0);
      read_first = (group == 0) && first;
      read_data = GROUP_WIDTH'({$urandom, $urandom});
      errors = ($urandom_range(9) == 0) ? GROUP_WIDTH'({$urandom, $urandom}) : '0;
      result = '0;
      result.data = read_data ^ errors;
      result.valid = (group <= HALF_GROUP);
      result.start = read_start;
      result.first = read_first;
      result.half = (group == HALF_GROUP);
      if (group == CODEWORD_GROUPS - 1) begin
        result.done = 1'b1;
        result.fail = fail;
        result.corrected = fail ? 5'd0 : 5'($urandom_range(CORRECTABLE));
      end
      error_schedule[cycle+FORNEY_LATENCY] = {errors, result.done, result.fail, result.corrected};
      expected[cycle+LATENCY] = result;
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    send(CODEWORD_GROUPS, 10, 1'b1, 1'b0);
    send(CODEWORD_GROUPS, 0, 1'b0, 1'b1);
    send(CODEWORD_GROUPS, 0, 1'b0, 1'b0);

    // cut short, then back to back
    send(90, 5, 1'b0, 1'b0);
    send(CODEWORD_GROUPS, 0, 1'b1, 1'b0);
    send(CODEWORD_GROUPS, 20, 1'b0, 1'b0);
    @(negedge clk);
    read_valid = 1'b0;
    read_start = 1'b0;
    read_first = 1'b0;
    repeat (LATENCY + 2) @(negedge clk);

    $display("%0d message groups checked", groups_out);
    if (groups_out != 5 * (HALF_GROUP + 1) + 90) begin
      $error("%0d message groups, expected %0d", groups_out, 5 * (HALF_GROUP + 1) + 90);
      errors_seen++;
    end
    report(errors_seen);
    $finish;
  end

endmodule
