module jrx_lane_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import lane_source_pkg::*;

  localparam int CORE_PERIOD = 891;
  localparam int RX_PERIOD = 1584;
  localparam int FRAMES = 40;

  logic        rx_clk = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic [63:0] phy_data = '0;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ctl_enable = 1'b0;
  logic        ctl_bit_reverse = 1'b0;
  logic        ctl_clear = 1'b0;
  logic [39:0] lane_data;
  logic        lane_valid;
  logic        lane_frame_start;
  logic        lane_frame_half;
  logic        sts_lock;
  logic [23:0] sts_corrected;
  logic [15:0] sts_failed;
  logic [7:0]  sts_slips;
  logic [7:0]  sts_lock_losses;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [1:0]  scan_in = '0;
  logic [1:0]  scan_out;

  line_source  source;
  int          lead;
  bit          reverse;
  longint      word_time[$];
  longint      start_time[$];
  bit          out_bits[$];
  bit          collecting = 1'b0;
  int          decoded = 0;
  int          errors = 0;

  jrx_lane dut (.*);

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  initial begin
    #($urandom_range(RX_PERIOD));
    forever #(RX_PERIOD / 2) rx_clk = !rx_clk;
  end

  // PHY words, each stamped with the rx edge that captures it
  always @(posedge rx_clk) begin
    if (source != null && source.words_ready() > 0) begin
      phy_data <= source.next_word(reverse);
      word_time.push_back($time + RX_PERIOD);
    end
  end

  // payload bits from the first frame start on
  always @(posedge core_clk) begin
    if (lane_valid && lane_frame_start && !collecting) begin
      if (lane_frame_half) begin
        $error("first frame start on the half beat");
        errors++;
      end
      collecting = 1'b1;
    end
    if (lane_valid && lane_frame_start) start_time.push_back($time);
    if (dut.cor_done) decoded++;
    if (lane_valid && collecting) begin
      for (int index = 0; index < 40; index++) out_bits.push_back(lane_data[index]);
    end
  end

  function automatic int first_payload_bit(int frame);
    return lead + frame * FRAME_BITS + 10;
  endfunction

  initial begin
    int first;
    int compared;
    int expected_corrected;
    real latency;
    real latency_min;
    real latency_max;

    reverse = $urandom_range(1);
    ctl_bit_reverse = reverse;
    source = new();
    lead = $urandom_range(3000);
    source.add_random_bits(lead);
    for (int frame = 0; frame < FRAMES + 8; frame++) source.add_frame($urandom_range(15));

    #20000;
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    #5000;
    ctl_enable = 1'b1;

    #(longint'(FRAMES) * 152 * CORE_PERIOD + 600 * CORE_PERIOD);

    // which codeword came out first
    first = -1;
    for (int frame = 0; frame < FRAMES && first < 0; frame++) begin
      automatic bit same = out_bits.size() >= 64;
      for (int index = 0; index < 64 && same; index++) same = out_bits[index] == source.payloads[frame][index];
      if (same) first = frame;
    end
    if (first < 0) begin
      $error("no payload out, %0d bits", out_bits.size());
      errors++;
    end else begin
      compared = 0;
      for (int frame = first; frame < FRAMES && compared + PAYLOAD_BITS <= out_bits.size(); frame++) begin
        for (int index = 0; index < PAYLOAD_BITS; index++) begin
          if (out_bits[compared + index] != source.payloads[frame][index]) begin
            if (errors < 10) $error("codeword %0d payload bit %0d differs", frame, index);
            errors++;
          end
        end
        compared += PAYLOAD_BITS;
      end
      if (compared < (FRAMES - first - 3) * PAYLOAD_BITS) begin
        $error("only %0d payload bits out", compared);
        errors++;
      end

      // counters cover every codeword that entered the decoder
      expected_corrected = 0;
      for (int frame = first - 1; frame < first - 1 + decoded; frame++) begin
        expected_corrected += source.frame_errors[frame];
      end
      if (sts_corrected != 24'(expected_corrected) || sts_failed != 0 || sts_slips != 0 || sts_lock_losses != 0) begin
        $error("status %0d corrected (expected %0d), %0d failed, %0d slips, %0d lock losses", sts_corrected,
               expected_corrected, sts_failed, sts_slips, sts_lock_losses);
        errors++;
      end

      // from the rx edge that captures the first payload bit to its frame start
      for (int index = 0; index < compared / PAYLOAD_BITS; index++) begin
        latency = real'(start_time[index] - word_time[first_payload_bit(first + index) / 64]) / CORE_PERIOD;
        if (index == 0 || latency < latency_min) latency_min = latency;
        if (index == 0 || latency > latency_max) latency_max = latency;
      end
      $display("codewords %0d to %0d out, reversal %0d, %0d symbols corrected", first,
               first + compared / PAYLOAD_BITS - 1, reverse, sts_corrected);
      $display("latency from phy_data to lane_frame_start: %0.2f to %0.2f core cycles", latency_min, latency_max);
    end

    if (!sts_lock) begin
      $error("no lock at the end");
      errors++;
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
