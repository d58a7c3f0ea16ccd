module descrambler_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int GROUPS = 129;
  localparam int BEATS = 257;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [39:0] cor_data = '0;
  logic        cor_valid = 1'b0;
  logic        cor_start = 1'b0;
  logic        cor_first = 1'b0;
  logic        cor_half = 1'b0;
  logic [39:0] lane_data;
  logic        lane_valid;
  logic        lane_frame_start;
  logic        lane_frame_half;

  logic [39:0] groups_in[3 * GROUPS];
  logic [41:0] beats[BEATS];
  int          beat_index = 0;
  int          loose_beats = 0;
  bit          judging = 1'b1;
  int          errors = 0;

  descrambler dut (.*);

  always #445 clk = !clk;

  // lane beats against the vectors
  always @(posedge clk) begin
    if (lane_valid && judging) begin
      if (beat_index >= BEATS) begin
        $error("beat past the expected ones");
        errors++;
      end else if ({lane_frame_half, lane_frame_start, lane_data} !== beats[beat_index]) begin
        if (errors < 10) $error("beat %0d differs", beat_index);
        errors++;
      end
      beat_index++;
    end
    if (lane_valid && !judging) loose_beats++;
  end

  // one codeword of the vectors on the cor bus, with idle cycles
  task automatic send_codeword(int number, bit first, int groups = GROUPS);
    for (int group = 0; group < groups; group++) begin
      while ($urandom_range(9) == 0) begin
        @(posedge clk);
        cor_valid <= 1'b0;
      end
      @(posedge clk);
      cor_valid <= 1'b1;
      cor_data <= groups_in[number * GROUPS + group];
      cor_start <= group == 0;
      cor_first <= group == 0 && first;
      cor_half <= group == GROUPS - 1;
    end
    @(posedge clk);
    cor_valid <= 1'b0;
  endtask

  task automatic expect_beats(string step);
    repeat (8) @(posedge clk);
    if (beat_index != BEATS) begin
      $error("%s: %0d beats, expected %0d", step, beat_index, BEATS);
      errors++;
    end
  endtask

  initial begin
    $readmemh("tests/cases/descrambler_in.hex", groups_in);
    $readmemh("tests/cases/descrambler_beats.hex", beats);

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    // first codeword fills the history only
    send_codeword(0, 1'b1);
    send_codeword(1, 1'b0);
    send_codeword(2, 1'b0);
    expect_beats("three codewords");

    // codeword cut short, as by a loss of lock, then a new first codeword
    judging = 1'b0;
    send_codeword(0, 1'b1);
    send_codeword(1, 1'b0, 61);
    repeat (20) @(posedge clk);
    if (loose_beats != 61) begin
      $error("%0d beats from a cut codeword of 61 groups", loose_beats);
      errors++;
    end
    judging = 1'b1;
    beat_index = 0;
    send_codeword(0, 1'b1);
    send_codeword(1, 1'b0);
    send_codeword(2, 1'b0);
    expect_beats("after a cut codeword");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
