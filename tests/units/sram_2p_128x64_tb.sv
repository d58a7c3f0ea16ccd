module sram_2p_128x64_tb;

  logic clk = 1'b0;
  logic read_enable = 1'b0;
  logic [6:0] read_address = '0;
  logic [63:0] read_data;
  logic write_enable = 1'b0;
  logic [6:0] write_address = '0;
  logic [63:0] write_data = '0;
  logic [63:0] write_mask = '1;
  logic [63:0] expected [128];
  int errors_seen = 0;

  always #5 clk = ~clk;

  sram_2p_128x64 u_dut (
    .read_clk      (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_clk     (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  task automatic write_word(input int address, input logic [63:0] data, input logic [63:0] mask);
    @(negedge clk);
    write_enable = 1'b1;
    write_address = 7'(address);
    write_data = data;
    write_mask = mask;
    expected[address] = (data & mask) | (expected[address] & ~mask);
    @(negedge clk);
    write_enable = 1'b0;
  endtask

  task automatic check_read(input int address, input logic [63:0] expected_data, input string what);
    @(negedge clk);
    read_enable = 1'b1;
    read_address = 7'(address);
    @(negedge clk);
    read_enable = 1'b0;
    if (read_data !== expected_data) begin
      $error("%s: address %0d read %h expected %h", what, address, read_data, expected_data);
      errors_seen++;
    end
  endtask

  initial begin
    logic [63:0] held;

    // fill and read back
    for (int address = 0; address < 128; address++) begin
      expected[address] = '0;
      write_word(address, {$urandom, $urandom}, '1);
    end
    for (int address = 0; address < 128; address++) begin
      check_read(address, expected[address], "fill");
    end

    // masked write
    write_word(5, '1, 64'h0000_FFFF_0000_00F0);
    check_read(5, expected[5], "mask");

    // read data held while the read is idle
    held = read_data;
    repeat (3) @(negedge clk);
    read_address = 7'd9;
    if (read_data !== held) begin
      $error("read data changed while idle");
      errors_seen++;
    end

    // a read of the word being written returns the old word
    @(negedge clk);
    read_enable = 1'b1;
    read_address = 7'd20;
    write_enable = 1'b1;
    write_address = 7'd20;
    write_data = ~expected[20];
    write_mask = '1;
    @(negedge clk);
    read_enable = 1'b0;
    write_enable = 1'b0;
    if (read_data !== expected[20]) begin
      $error("read during write gave %h expected old %h", read_data, expected[20]);
      errors_seen++;
    end
    expected[20] = ~expected[20];
    check_read(20, expected[20], "after write");

    if (errors_seen == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
