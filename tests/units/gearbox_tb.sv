module gearbox_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import lane_source_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        bit_reverse = 1'b0;
  logic [63:0] fifo_data;
  logic        fifo_empty;
  logic        fifo_read;
  logic [39:0] grp_data;
  logic        grp_valid;

  logic [63:0] words[4096];
  int          head = 0;
  int          tail = 0;
  bit          expected[$];
  int          errors = 0;
  int          groups = 0;
  int          arrival = 0;
  bit          counting = 1'b0;

  gearbox dut (.*);

  always #445 clk = !clk;

  assign fifo_empty = head == tail;
  assign fifo_data = words[head % 4096];

  // PHY words at 9 per 16 core cycles
  task automatic send(line_source source, bit reverse, int cycles);
    repeat (cycles) begin
      @(posedge clk);
      arrival += 9;
      if (arrival >= 16 && source.words_ready() > 0) begin
        arrival -= 16;
        for (int index = 0; index < 64; index++) expected.push_back(source.bits[index]);
        words[tail % 4096] = source.next_word(reverse);
        tail++;
      end
    end
  endtask

  always @(posedge clk) begin
    if (fifo_read && !fifo_empty) head++;
  end

  // groups against the line
  always @(posedge clk) begin
    if (grp_valid) begin
      if (counting) groups++;
      for (int index = 0; index < 40; index++) begin
        if (expected.size() == 0) begin
          $error("group bit with nothing sent");
          errors++;
          break;
        end
        if (grp_data[index] !== expected.pop_front()) begin
          $error("group bit %0d differs", index);
          errors++;
          break;
        end
      end
    end
  end

  initial begin
    line_source source;
    source = new();

    // bit order
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    source.bits.push_back(1'b1);
    repeat (127) source.bits.push_back(1'b0);
    send(source, 1'b0, 8);
    repeat (8) @(posedge clk);

    // valid ratio at line rate
    source.add_random_bits(64 * 2000);
    fork
      send(source, 1'b0, 3200);
      begin
        repeat (160) @(posedge clk);
        counting = 1'b1;
        repeat (1600) @(posedge clk);
        counting = 1'b0;
      end
    join
    if (groups < 1439 || groups > 1441) begin
      $error("%0d groups in 1600 cycles, expected 1440", groups);
      errors++;
    end
    $display("groups in 1600 cycles: %0d", groups);

    // bit reversal, after a reset
    repeat (40) @(posedge clk);
    rst_n = 1'b0;
    head = tail;
    expected.delete();
    source.bits.delete();
    @(posedge clk);
    rst_n = 1'b1;
    bit_reverse = 1'b1;
    source.add_random_bits(64 * 300);
    send(source, 1'b1, 500);
    repeat (20) @(posedge clk);
    if (expected.size() >= 40) begin
      $error("%0d bits left in the gearbox", expected.size());
      errors++;
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
