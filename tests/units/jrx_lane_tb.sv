module jrx_lane_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import lane_source_pkg::*;

  localparam int CORE_PERIOD = 891;
  localparam int RX_PERIOD = 1584;
  localparam int FRAMES_PER_RUN = 30;
  localparam int FRAMES = 3 * FRAMES_PER_RUN + 10;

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
  bit          out_bits[$][$];
  longint      start_times[$][$];
  int          done_counts[$][$];
  bit          restarted = 1'b0;
  longint      corrected_since_reset = 0;
  int          lock_losses_before = -1;
  int          errors = 0;

  jrx_lane dut (.*);

  // unequal halves of the odd period keep rx_clk at exactly 9/16 of core_clk
  initial forever begin
    #(CORE_PERIOD / 2) core_clk = 1'b1;
    #(CORE_PERIOD - CORE_PERIOD / 2) core_clk = 1'b0;
  end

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

  // Output segments, one from each lock. Codewords already in the decoder
  // still come out after lock is lost, so a segment ends where the decoder
  // starts again with a first codeword.
  always @(posedge core_clk) begin
    automatic bit empty[$];
    automatic longint no_times[$];
    automatic int no_counts[$];
    if (dut.cor_valid && dut.cor_start && dut.cor_first) restarted = 1'b1;
    if (lane_valid && lane_frame_start && restarted) begin
      if (lane_frame_half) begin
        $error("output starts on a half beat");
        errors++;
      end
      out_bits.push_back(empty);
      start_times.push_back(no_times);
      restarted = 1'b0;
    end
    // credited to the edge on which the lane's output register launched it
    if (lane_valid && lane_frame_start && start_times.size() != 0) begin
      start_times[start_times.size() - 1].push_back($time - CORE_PERIOD);
    end
    if (lane_valid && out_bits.size() != 0) begin
      for (int index = 0; index < 40; index++) out_bits[out_bits.size() - 1].push_back(lane_data[index]);
    end

    // corrected symbols of each codeword, in decoder order
    if (dut.cor_valid && dut.cor_start && dut.cor_first) done_counts.push_back(no_counts);
    if (dut.cor_done && done_counts.size() != 0) begin
      done_counts[done_counts.size() - 1].push_back(int'(dut.cor_corrected));
    end
    if (dut.cor_done) corrected_since_reset += dut.cor_corrected;
    if (!core_rst_n) corrected_since_reset = 0;
  end

  function automatic int first_payload_bit(int frame);
    return lead + frame * FRAME_BITS + 10;
  endfunction

  task automatic check_segment(int segment);
    int first;
    int compared;
    real latency;
    real latency_min;
    real latency_max;

    first = -1;
    for (int frame = 0; frame < FRAMES && first < 0; frame++) begin
      automatic bit same = out_bits[segment].size() >= 64;
      for (int index = 0; index < 64 && same; index++) begin
        same = out_bits[segment][index] == source.payloads[frame][index];
      end
      if (same) first = frame;
    end
    if (first < 0) begin
      $error("segment %0d: no payload out, %0d bits", segment, out_bits[segment].size());
      errors++;
      return;
    end

    compared = 0;
    for (int frame = first; frame < FRAMES && compared + PAYLOAD_BITS <= out_bits[segment].size(); frame++) begin
      for (int index = 0; index < PAYLOAD_BITS; index++) begin
        if (out_bits[segment][compared + index] != source.payloads[frame][index]) begin
          if (errors < 10) $error("segment %0d: codeword %0d payload bit %0d differs", segment, frame, index);
          errors++;
        end
      end
      compared += PAYLOAD_BITS;
    end
    if (compared < 10 * PAYLOAD_BITS) begin
      $error("segment %0d: only %0d payload bits out", segment, compared);
      errors++;
    end

    // the first codeword after lock is decoded but not sent out
    for (int index = 0; index <= compared / PAYLOAD_BITS && index < done_counts[segment].size(); index++) begin
      if (done_counts[segment][index] != source.frame_errors[first - 1 + index]) begin
        $error("segment %0d: codeword %0d corrected %0d symbols, %0d were sent", segment, first - 1 + index,
               done_counts[segment][index], source.frame_errors[first - 1 + index]);
        errors++;
      end
    end

    // from the rx edge that captures the first payload bit to the core edge that launches its frame start
    for (int index = 0; index < compared / PAYLOAD_BITS; index++) begin
      latency = real'(start_times[segment][index] - word_time[first_payload_bit(first + index) / 64]) / CORE_PERIOD;
      if (index == 0 || latency < latency_min) latency_min = latency;
      if (index == 0 || latency > latency_max) latency_max = latency;
    end
    $display("segment %0d: codewords %0d to %0d out, %0d bits after them, latency %0.2f to %0.2f core cycles",
             segment, first, first + compared / PAYLOAD_BITS - 1, out_bits[segment].size() - compared, latency_min,
             latency_max);
  endtask

  initial begin
    reverse = $urandom_range(1);
    ctl_bit_reverse = reverse;
    source = new();
    lead = $urandom_range(3000);
    source.add_random_bits(lead);
    for (int frame = 0; frame < FRAMES; frame++) source.add_frame($urandom_range(15));

    #20000;
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    #5000;
    ctl_enable = 1'b1;

    // rx reset alone in mid-traffic
    #(longint'(FRAMES_PER_RUN) * 152 * CORE_PERIOD + $urandom_range(152 * CORE_PERIOD));
    rx_rst_n = 1'b0;
    #10000;
    rx_rst_n = 1'b1;

    // core reset alone in mid-traffic
    #(longint'(FRAMES_PER_RUN) * 152 * CORE_PERIOD + $urandom_range(152 * CORE_PERIOD));
    lock_losses_before = sts_lock_losses;
    core_rst_n = 1'b0;
    #10000;
    core_rst_n = 1'b1;

    #(longint'(FRAMES_PER_RUN) * 152 * CORE_PERIOD);

    if (out_bits.size() != 3 || done_counts.size() != 3) begin
      $error("%0d output segments and %0d decoder segments, expected 3", out_bits.size(), done_counts.size());
      errors++;
    end
    foreach (out_bits[segment]) check_segment(segment);

    if (sts_corrected != 24'(corrected_since_reset) || sts_failed != 0 || sts_slips != 0 ||
        sts_lock_losses != 0 || lock_losses_before != 1 || !sts_lock) begin
      $error("status %0d corrected (expected %0d), %0d failed, %0d slips, %0d lock losses (%0d before the core reset), lock %0d",
             sts_corrected, corrected_since_reset, sts_failed, sts_slips, sts_lock_losses, lock_losses_before, sts_lock);
      errors++;
    end
    $display("reversal %0d, %0d symbols corrected since the core reset", reverse, sts_corrected);

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
