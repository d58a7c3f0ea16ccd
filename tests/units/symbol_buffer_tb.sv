module symbol_buffer_tb;
  import jrx_pkg::*;

  localparam int CYCLES = 2000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [GROUP_WIDTH-1:0] sym_data = '0;
  logic sym_valid = 1'b0;
  logic sym_start = 1'b0;
  logic sym_first = 1'b0;
  logic [8:0] write_tag;
  logic [GROUP_WIDTH-1:0] read_data;
  logic read_valid;
  logic read_start;
  logic read_first;
  logic [8:0] read_tag;

  logic [GROUP_WIDTH+11:0] history [int];
  int cycle = 0;
  int reset_cycle = 0;
  int checked = 0;
  bit reset_seen = 1'b0;
  int errors_seen = 0;
  int write_edges [4];
  int read_edges [4];

  always #5 clk = ~clk;

  symbol_buffer u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .sym_data   (sym_data),
    .sym_valid  (sym_valid),
    .sym_start  (sym_start),
    .sym_first  (sym_first),
    .write_tag  (write_tag),
    .read_data  (read_data),
    .read_valid (read_valid),
    .read_start (read_start),
    .read_first (read_first),
    .read_tag   (read_tag)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_count
    always @(posedge u_dut.write_clock[bank]) begin
      write_edges[bank]++;
    end
    always @(posedge u_dut.read_clock[bank]) begin
      read_edges[bank]++;
    end
  end

  // record the input and compare the output with the input of BUFFER_DELAY cycles before
  always @(posedge clk) begin
    logic [GROUP_WIDTH+11:0] expected;
    cycle <= cycle + 1;
    history[cycle] = {write_tag, sym_first, sym_start, sym_valid, sym_data};
    if (!rst_n) begin
      reset_cycle <= cycle + 1;
    end
    if (reset_seen && $isunknown({read_valid, read_start, read_first})) begin
      $error("unknown control at cycle %0d", cycle);
      errors_seen++;
    end
    if (cycle - BUFFER_DELAY >= reset_cycle) begin
      expected = history[cycle-BUFFER_DELAY];
      checked++;
      if ({read_valid, read_start, read_first} !== {expected[GROUP_WIDTH], expected[GROUP_WIDTH+1],
                                                    expected[GROUP_WIDTH+2]}
          || read_tag !== expected[GROUP_WIDTH+11:GROUP_WIDTH+3]
          || (expected[GROUP_WIDTH] && read_data !== expected[GROUP_WIDTH-1:0])) begin
        $error("cycle %0d read %b%b%b %h tag %h, written %h", cycle, read_first, read_start, read_valid,
               read_data, read_tag, expected);
        errors_seen++;
      end
    end else if (rst_n && (read_valid || read_start || read_first)) begin
      $error("output before the buffer filled, cycle %0d", cycle);
      errors_seen++;
    end
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      reset_seen = 1'b1;
    end
    sym_valid = ($urandom_range(9) != 0);
    sym_start = sym_valid && ($urandom_range(30) == 0);
    sym_first = sym_start && ($urandom_range(3) == 0);
    sym_data = GROUP_WIDTH'({$urandom, $urandom});
  end

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (CYCLES) @(negedge clk);

    // every bank clock pulses once in four blocks of 128 cycles
    for (int bank = 0; bank < 4; bank++) begin
      write_edges[bank] = 0;
      read_edges[bank] = 0;
    end
    repeat (512) @(negedge clk);
    for (int bank = 0; bank < 4; bank++) begin
      if (write_edges[bank] != 128 || read_edges[bank] != 128) begin
        $error("bank %0d clock edges: %0d write, %0d read", bank, write_edges[bank], read_edges[bank]);
        errors_seen++;
      end
    end

    // reset in mid-stream
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (BUFFER_DELAY + 200) @(negedge clk);

    $display("%0d cycles compared", checked);
    if (errors_seen == 0 && checked > CYCLES) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
