module lane_status_tb;

  timeunit 1ps;
  timeprecision 1ps;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        clear = 1'b0;
  logic        lock = 1'b0;
  logic        slip = 1'b0;
  logic        done = 1'b0;
  logic [4:0]  corrected = '0;
  logic        fail = 1'b0;
  logic        sts_lock;
  logic [23:0] sts_corrected;
  logic [15:0] sts_failed;
  logic [7:0]  sts_slips;
  logic [7:0]  sts_lock_losses;

  int          errors = 0;
  longint      corrected_total = 0;
  int          failed_total = 0;

  lane_status dut (.*);

  always #445 clk = !clk;

  task automatic codeword(int symbols, bit failed);
    @(posedge clk);
    done <= 1'b1;
    corrected <= 5'(symbols);
    fail <= failed;
    @(posedge clk);
    done <= 1'b0;
    repeat ($urandom_range(3)) @(posedge clk);
    corrected_total += symbols;
    failed_total += failed;
  endtask

  task automatic slips(int count);
    repeat (count) begin
      @(posedge clk);
      slip <= 1'b1;
      @(posedge clk);
      slip <= 1'b0;
    end
  endtask

  task automatic clear_counts();
    @(posedge clk);
    clear <= 1'b1;
    @(posedge clk);
    clear <= 1'b0;
  endtask

  task automatic lock_losses(int count);
    repeat (count) begin
      lock <= 1'b1;
      repeat (4) @(posedge clk);
      lock <= 1'b0;
      repeat (2) @(posedge clk);
    end
  endtask

  task automatic expect_counts(string step, longint expected_corrected, int expected_failed,
                               int expected_slips, int expected_losses);
    repeat (3) @(posedge clk);
    if (sts_corrected != 24'(expected_corrected) || sts_failed != 16'(expected_failed) ||
        sts_slips != 8'(expected_slips) || sts_lock_losses != 8'(expected_losses)) begin
      $error("%s: counts %0d %0d %0d %0d, expected %0d %0d %0d %0d", step, sts_corrected, sts_failed, sts_slips,
             sts_lock_losses, expected_corrected, expected_failed, expected_slips, expected_losses);
      errors++;
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    // counting
    for (int count = 0; count < 300; count++) codeword($urandom_range(15), $urandom_range(7) == 0);
    slips(5);
    lock_losses(3);
    expect_counts("counting", corrected_total, failed_total, 5, 3);
    if (sts_lock) begin
      $error("lock shown without lock");
      errors++;
    end

    // clear
    clear_counts();
    expect_counts("clear", 0, 0, 0, 0);

    // saturation, from values placed near the top
    @(negedge clk);
    force dut.sts_corrected = 24'hFFFFF0;
    force dut.sts_failed = 16'hFFFE;
    force dut.sts_slips = 8'hFE;
    force dut.sts_lock_losses = 8'hFE;
    #1;
    release dut.sts_corrected;
    release dut.sts_failed;
    release dut.sts_slips;
    release dut.sts_lock_losses;
    codeword(15, 1'b1);
    codeword(2, 1'b1);
    codeword(15, 1'b1);
    slips(3);
    lock_losses(3);
    expect_counts("saturation", 24'hFFFFFF, 16'hFFFF, 8'hFF, 8'hFF);

    // carry into the upper half
    clear_counts();
    @(negedge clk);
    force dut.sts_corrected = 24'h000FFA;
    #1;
    release dut.sts_corrected;
    codeword(9, 1'b0);
    expect_counts("carry", 24'h001003, 0, 0, 0);

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
