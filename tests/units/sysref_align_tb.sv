module sysref_align_tb;

  timeunit 1ps;
  timeprecision 100fs;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        sysref = 1'b0;
  logic [15:0] release_period = 16'd2725;
  logic [15:0] release_offset = 16'd100;
  logic        rearm = 1'b0;
  logic        release_point;
  logic        counter_running;
  logic        off_grid;
  logic [15:0] period_length;

  int     errors = 0;
  longint cycle = 0;
  longint release_cycles [$];
  longint off_grid_cycles [$];

  always #445.5 clk = ~clk;

  sysref_align u_dut (.*);

  // cycle n is the one after rising edge n
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (release_point) begin
      release_cycles.push_back(cycle);
    end
    if (off_grid) begin
      off_grid_cycles.push_back(cycle);
    end
  end

  task automatic wait_cycle(longint target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  // the port register holds the pulse from cycle start on
  task automatic pulse_sysref(input longint start, input int width);
    wait_cycle(start - 1);
    sysref = 1'b1;
    wait_cycle(start - 1 + width);
    sysref = 1'b0;
  endtask

  task automatic expect_points(input longint first, input int period, input longint last_cycle, input string what);
    longint expected [$];
    for (longint point = first; point < last_cycle; point += period) begin
      expected.push_back(point);
    end
    wait_cycle(last_cycle);
    if (release_cycles != expected) begin
      $error("%s: %0d release points from %0d, expected %0d from %0d", what, release_cycles.size(),
             release_cycles.size() > 0 ? release_cycles[0] : -1, expected.size(), first);
      errors++;
    end
    release_cycles.delete();
  endtask

  task automatic expect_off_grid(input longint expected [$], input string what);
    if (off_grid_cycles != expected) begin
      $error("%s: %0d off-grid events, expected %0d", what, off_grid_cycles.size(), expected.size());
      errors++;
    end
    off_grid_cycles.delete();
  endtask

  task automatic expect_value(input longint got, input longint expected, input string what);
    if (got != expected) begin
      $error("%s: %0d, expected %0d", what, got, expected);
      errors++;
    end
  endtask

  task automatic reset_for(input int cycles);
    rst_n = 1'b0;
    wait_cycle(cycle + cycles);
    rst_n = 1'b1;
    release_cycles.delete();
    off_grid_cycles.delete();
  endtask

  initial begin
    longint edge_cycle;
    longint none [$];

    // stopped last_cycle the first edge, which sets the counter to 0 one cycle later
    release_period = 16'd300;
    release_offset = 16'd10;
    reset_for(6);
    wait_cycle(40);
    expect_value(counter_running, 0, "running before SYSREF");
    expect_value(period_length, 300, "period length");
    edge_cycle = 50;
    pulse_sysref(edge_cycle, 3);
    expect_points(edge_cycle + 1 + 10, 300, edge_cycle + 1300, "first edge");
    expect_value(counter_running, 1, "running after SYSREF");

    // edges on the grid change nothing, one off it is flagged and ignored
    pulse_sysref(edge_cycle + 1500, 2);
    pulse_sysref(edge_cycle + 1807, 2);
    expect_points(edge_cycle + 1 + 10 + 1500, 300, edge_cycle + 2400, "grid kept");
    expect_off_grid('{edge_cycle + 1808}, "off grid");

    // a level held high gives no further edge
    sysref = 1'b1;
    wait_cycle(edge_cycle + 2500);
    sysref = 1'b0;
    expect_points(edge_cycle + 1 + 10 + 2400, 300, edge_cycle + 2700, "held level");
    expect_off_grid('{edge_cycle + 2402}, "held level rising edge");

    // re-arm: the next edge restarts the counter wherever it stands
    wait_cycle(edge_cycle + 2750);
    rearm = 1'b1;
    wait_cycle(edge_cycle + 2751);
    rearm = 1'b0;
    expect_points(edge_cycle + 1 + 10 + 2700, 300, edge_cycle + 2900, "armed, counter still running");
    edge_cycle = edge_cycle + 2923;
    pulse_sysref(edge_cycle, 1);
    expect_points(edge_cycle + 1 + 10, 300, edge_cycle + 1000, "re-armed edge");
    expect_off_grid(none, "re-armed edge");

    // a core reset stops the counter, and a level high through the reset is not taken
    sysref = 1'b1;
    reset_for(6);
    wait_cycle(cycle + 600);
    expect_value(counter_running, 0, "running after reset");
    sysref = 1'b0;
    expect_points(0, 300, 0, "no SYSREF after reset");

    // periods below 256 behave as 256, offset 0 falls in the cycle after the edge
    release_period = 16'd100;
    release_offset = 16'd0;
    reset_for(6);
    wait_cycle(cycle + 1);
    expect_value(period_length, 256, "short period length");
    edge_cycle = cycle + 20;
    pulse_sysref(edge_cycle, 1);
    expect_points(edge_cycle + 1, 256, edge_cycle + 1100, "short period");
    pulse_sysref(edge_cycle + 1280, 1);
    expect_points(edge_cycle + 1 + 1280, 256, edge_cycle + 1500, "short period grid");
    expect_off_grid(none, "short period grid");

    // an offset at or above the period gives no release point
    release_offset = 16'd256;
    wait_cycle(cycle + 600);
    expect_points(0, 256, 0, "offset beyond period");
    expect_value(counter_running, 1, "running with offset beyond period");

    // an edge in the first cycle after reset is taken
    release_period = 16'd2725;
    release_offset = 16'd100;
    rst_n = 1'b0;
    wait_cycle(cycle + 6);
    rst_n = 1'b1;
    edge_cycle = cycle + 1;
    sysref = 1'b1;
    release_cycles.delete();
    wait_cycle(cycle + 3);
    sysref = 1'b0;
    expect_points(edge_cycle + 1 + 100, 2725, edge_cycle + 6000, "edge right after reset");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
