module elastic_fifo_tb;

  timeunit 1ps;
  timeprecision 1ps;

  int rx_period = 1584;

  logic        rx_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        rx_reset_n;
  logic        core_reset_n;
  logic        rx_reset_core_n;

  logic [63:0] wr_data = '0;
  logic        rd_en;
  logic [63:0] rd_data;
  logic        rd_empty;
  logic        rd_slip;

  logic [6:0]  fill = '0;
  logic [6:0]  remaining;
  bit          stall = 1'b0;
  bit          have_last = 1'b0;
  logic [63:0] last;
  int          errors = 0;
  int          reads = 0;
  int          slips = 0;
  int          dropped = 0;

  always #(rx_period / 2) rx_clk = !rx_clk;
  always #445 core_clk = !core_clk;

  reset_sync u_rx_reset (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_n),
    .test_mode (1'b0),
    .rst_n_out (rx_reset_n)
  );

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_rx_reset_core (
    .clk       (core_clk),
    .rst_n_in  (rx_rst_n),
    .test_mode (1'b0),
    .rst_n_out (rx_reset_core_n)
  );

  elastic_fifo dut (
    .wr_clk     (rx_clk),
    .wr_rst_n   (rx_reset_n),
    .wr_data    (wr_data),
    .rd_clk     (core_clk),
    .rd_rst_n   (core_reset_n),
    .rd_flush_n (rx_reset_core_n),
    .rd_en      (rd_en),
    .rd_data    (rd_data),
    .rd_empty   (rd_empty),
    .rd_slip    (rd_slip)
  );

  // PHY words count on every rx cycle, and a reset starts a new series
  always @(posedge rx_clk) begin
    if (!rx_reset_n) wr_data <= {wr_data[63:48] + 16'd1, 48'd0};
    else wr_data <= wr_data + 64'd1;
  end

  // reader with the gearbox's room rule
  assign remaining = fill >= 7'd40 ? fill - 7'd40 : fill;
  assign rd_en = !stall && remaining <= 7'd40;

  always @(posedge core_clk) begin
    if (!core_reset_n) fill <= '0;
    else fill <= (rd_en && !rd_empty) ? remaining + 7'd64 : remaining;
    if (rd_slip) slips++;
    if (rd_en && !rd_empty) begin
      reads++;
      if (have_last && rd_data[63:48] == last[63:48] && rd_data != last + 64'd1) begin
        dropped += int'(rd_data[47:0] - last[47:0]) - 1;
      end
      if (have_last && rd_data[63:48] != last[63:48] && rd_data[47:0] > 48'd4) begin
        $error("new series starts at word %0d", rd_data[47:0]);
        errors++;
      end
      if (have_last && rd_data[63:48] < last[63:48]) begin
        $error("word of an old series after a reset");
        errors++;
      end
      last <= rd_data;
      have_last <= 1'b1;
    end
  end

  task automatic expect_clean(string step, int expected_slips, int expected_dropped);
    if (slips != expected_slips || dropped != expected_dropped) begin
      $error("%s: %0d slips and %0d words dropped, expected %0d and %0d", step, slips, dropped,
             expected_slips, expected_dropped);
      errors++;
    end
    $display("%s: %0d reads, %0d slips, %0d dropped", step, reads, slips, dropped);
  endtask

  task automatic expect_slips(string step);
    if (slips == 0 || slips != dropped) begin
      $error("%s: %0d slips for %0d dropped words", step, slips, dropped);
      errors++;
    end
    $display("%s: %0d slips, %0d dropped", step, slips, dropped);
    slips = 0;
    dropped = 0;
  endtask

  initial begin
    #20000;
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;

    // line rate, 16:9
    repeat (20000) @(posedge core_clk);
    expect_clean("line rate", 0, 0);

    // overflow while the reader stalls
    @(posedge core_clk);
    stall = 1'b1;
    repeat (60) @(posedge core_clk);
    stall = 1'b0;
    repeat (200) @(posedge core_clk);
    expect_slips("stall");

    // short and long rx resets in mid-traffic
    #3001 rx_rst_n = 1'b0;
    #700 rx_rst_n = 1'b1;
    repeat (400) @(posedge core_clk);
    #3001 rx_rst_n = 1'b0;
    #20000 rx_rst_n = 1'b1;
    repeat (400) @(posedge core_clk);
    expect_clean("rx resets", 0, 0);

    // core reset alone: reading resumes from the write pointer
    #1000 core_rst_n = 1'b0;
    #9000 core_rst_n = 1'b1;
    have_last = 1'b0;
    repeat (400) @(posedge core_clk);
    expect_clean("core reset", 0, 0);

    // rx clock above the gearbox's limit of 703 MHz
    rx_period = 1380;
    repeat (4000) @(posedge core_clk);
    expect_slips("fast rx clock");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
