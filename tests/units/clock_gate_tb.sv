module clock_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  int gated_edges = 0;
  int errors_seen = 0;

  always #5 clk = ~clk;

  clock_gate u_dut (
    .enable      (enable),
    .test_enable (test_enable),
    .clk         (clk),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  task automatic expect_edges(input int cycles, input int expected, input string what);
    int edges_at_start;
    edges_at_start = gated_edges;
    repeat (cycles) @(negedge clk);
    if (gated_edges - edges_at_start != expected) begin
      $error("%s: %0d gated edges, expected %0d", what, gated_edges - edges_at_start, expected);
      errors_seen++;
    end
  endtask

  initial begin
    @(negedge clk);
    expect_edges(8, 0, "disabled");
    enable = 1'b1;
    expect_edges(8, 8, "enabled");

    // enable dropped while the clock is high must not cut the pulse
    @(posedge clk);
    #1 enable = 1'b0;
    @(negedge clk);
    expect_edges(8, 0, "disabled again");
    if (gated_clk !== 1'b0) begin
      $error("gated clock %b while disabled", gated_clk);
      errors_seen++;
    end

    test_enable = 1'b1;
    expect_edges(8, 8, "test enable");
    test_enable = 1'b0;
    expect_edges(4, 0, "test enable released");

    if (errors_seen == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
