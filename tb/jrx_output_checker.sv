module jrx_output_checker (
  input logic core_clk,
  input logic [159:0] out_data,
  input logic out_valid,
  input logic out_frame_start
);

  import jrx_tb_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CORE_HIGH_PS = 446;

  bit stream_active = 0;
  longint stream_bit = 0;
  int stream_codeword = 0;

  function automatic logic expected_bit(int lane, longint position);
    int codeword;
    int bit_index;

    codeword = stream_codeword + int'(position / PAYLOAD_BITS);
    bit_index = int'(position % PAYLOAD_BITS);
    if (codeword < 0 || codeword >= expected[lane].size())
      return 1'bx;
    return expected[lane][codeword][bit_index];
  endfunction

  function automatic logic [39:0] expected_beat(int lane, longint position);
    logic [39:0] beat;

    for (int i = 0; i < 40; i++)
      beat[i] = expected_bit(lane, position + i);
    return beat;
  endfunction

  // offset of a codeword start inside the beat at position, or -1
  function automatic int start_in_beat(longint position);
    longint next_start;

    next_start = ((position + PAYLOAD_BITS - 1) / PAYLOAD_BITS) * PAYLOAD_BITS;
    if (next_start < position + 40)
      return int'(next_start - position);
    return -1;
  endfunction

  function automatic int identify(int lane, logic [39:0] beat);
    for (int k = expected[lane].size() - 1; k >= 0; k--)
      if (expected[lane][k][39:0] == beat)
        return k;
    return -1;
  endfunction

  function automatic void record_latency(int lane, int codeword, longint edge_ps);
    longint latency64;
    int residue;

    if (codeword >= start_time64[lane].size()) begin
      fail($sformatf("lane %0d codeword %0d left before its first bit was sent", lane, codeword));
      return;
    end
    latency64 = 64 * edge_ps - start_time64[lane][codeword];
    if (codeword == released_codeword[lane])
      release_latency64[lane] = latency64;
    if ((codeword - released_codeword[lane]) % FRAMES_PER_PERIOD == 0) begin
      point_latency64[lane] = latency64;
      point_codeword[lane] = codeword;
    end
    if (!latency_locked || lane_may_drop[lane])
      return;
    if (latency64 > max_latency64)
      max_latency64 = latency64;

    // only in the exact clock ratio does a codeword keep its latency from period to period
    if (!exact_ratio)
      return;
    residue = codeword % FRAMES_PER_PERIOD;
    if (!reference_valid[lane][residue]) begin
      reference_valid[lane][residue] = 1'b1;
      reference_latency64[lane][residue] = int'(latency64);
    end
    else if (latency64 != reference_latency64[lane][residue])
      fail($sformatf("lane %0d codeword %0d latency %.3f cycles, earlier %.3f", lane, codeword,
                     real'(latency64) / 64.0 / CORE_PERIOD_PS,
                     real'(reference_latency64[lane][residue]) / 64.0 / CORE_PERIOD_PS));
  endfunction

  function automatic void start_stream(longint edge_ps);
    int found;
    int codeword;

    codeword = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (out_data[40 * lane +: 40] == '0)
        continue;
      found = identify(lane, out_data[40 * lane +: 40]);
      if (found < 0) begin
        fail($sformatf("lane %0d released with data that matches no codeword sent", lane));
        continue;
      end
      if (codeword >= 0 && found != codeword)
        fail($sformatf("lane %0d released with codeword %0d beside codeword %0d", lane, found, codeword));
      codeword = found;
    end
    if (codeword < 0)
      return;
    if (!out_frame_start)
      fail("a released codeword starts on a beat without out_frame_start");
    stream_active = 1'b1;
    stream_bit = 0;
    stream_codeword = codeword;
    for (int lane = 0; lane < LANES; lane++) begin
      if (out_data[40 * lane +: 40] == '0)
        continue;
      if (lane_must_stay_out[lane])
        fail($sformatf("lane %0d released although it must stay out", lane));
      lane_tracked[lane] = 1'b1;
      released_codeword[lane] = codeword;
      released_ps[lane] = edge_ps;
      release_count[lane]++;
      $display("%0t ps: lane %0d released on codeword %0d", $time, lane, codeword);
    end
  endfunction

  function automatic void check_beat(longint edge_ps);
    int offset;
    int codeword;
    logic [39:0] seen;
    logic [39:0] wanted;
    logic [39:0] mask;

    offset = start_in_beat(stream_bit);
    if (out_frame_start !== (offset >= 0))
      fail($sformatf("out_frame_start is %0b at stream bit %0d", out_frame_start, stream_bit));
    if (offset >= 0)
      frame_start_times.push_back(edge_ps);
    codeword = stream_codeword + int'((stream_bit + 39) / PAYLOAD_BITS);

    for (int lane = 0; lane < LANES; lane++) begin
      seen = out_data[40 * lane +: 40];
      wanted = expected_beat(lane, stream_bit);
      if (lane_tracked[lane]) begin
        if (seen == '0 && wanted != '0) begin
          if (!lane_may_drop[lane])
            fail($sformatf("lane %0d left the output at codeword %0d", lane, codeword));
          $display("%0t ps: lane %0d taken out at codeword %0d", $time, lane, codeword);
          lane_tracked[lane] = 1'b0;
        end
        else if (seen !== wanted) begin
          fail($sformatf("lane %0d codeword %0d bit %0d: got %h, expected %h", lane,
                         stream_codeword + int'(stream_bit / PAYLOAD_BITS), stream_bit % PAYLOAD_BITS, seen, wanted));
        end
        else begin
          codewords_checked[lane] += (offset >= 0);
          if (offset >= 0)
            record_latency(lane, codeword, edge_ps);
        end
      end
      else if (seen != '0) begin
        mask = (offset >= 0) ? ~40'b0 << offset : '0;
        if (offset < 0)
          fail($sformatf("lane %0d is out but carries %h", lane, seen));
        else if (((seen ^ wanted) & mask) != '0)
          fail($sformatf("lane %0d released with other data than codeword %0d", lane, codeword));
        else begin
          if (lane_must_stay_out[lane])
            fail($sformatf("lane %0d released although it must stay out", lane));
          lane_tracked[lane] = 1'b1;
          released_codeword[lane] = codeword;
          released_ps[lane] = edge_ps;
          release_count[lane]++;
          $display("%0t ps: lane %0d released on codeword %0d", $time, lane, codeword);
          record_latency(lane, codeword, edge_ps);
        end
      end
    end

    beats_checked++;
    stream_bit += 40;
    if (!(lane_tracked[0] || lane_tracked[1] || lane_tracked[2] || lane_tracked[3]))
      stream_active = 1'b0;
  endfunction

  function automatic void end_stream(string why);
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lane_tracked[lane])
        continue;
      if (!lane_may_drop[lane])
        fail($sformatf("lane %0d left the output (%s)", lane, why));
      $display("%0t ps: lane %0d taken out (%s)", $time, lane, why);
      lane_tracked[lane] = 1'b0;
    end
    stream_active = 1'b0;
  endfunction

  function automatic bit tracked_lanes_quiet();
    for (int lane = 0; lane < LANES; lane++)
      if (lane_tracked[lane] && out_data[40 * lane +: 40] != '0)
        return 1'b0;
    return 1'b1;
  endfunction

  int idle_cycles = 0;

  // sampled away from the rising edge to stay clear of the design's updates
  always @(negedge core_clk) begin
    longint edge_ps;

    edge_ps = $time - CORE_HIGH_PS;
    if (output_checked && out_valid === 1'b1) begin
      idle_cycles = 0;
      if (stream_active && tracked_lanes_quiet())
        end_stream("every running lane stopped");
      if (!stream_active)
        start_stream(edge_ps);
      if (stream_active)
        check_beat(edge_ps);
    end
    else if (output_checked && out_valid === 1'b0) begin
      idle_cycles++;
      if (stream_active && idle_cycles > 8)
        end_stream("out_valid stopped");
    end
    else if (output_checked)
      fail($sformatf("out_valid is %b", out_valid));
  end

endmodule
