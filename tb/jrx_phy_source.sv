module jrx_phy_source #(
  parameter int LANE = 0
) (
  output logic rx_clk,
  output logic [63:0] phy_data
);

  import jrx_tb_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  bit line[$];
  longint line_position = 0;
  longint pending_starts[$];
  bit [57:0] transmit_history = '0;
  bit [57:0] receive_history = '0;
  int codeword_index = 0;

  bit start_in_flight = 0;
  int start_bit = 0;
  longint edges = 0;
  longint grid_origin = 0;
  longint previous_edge = 0;

  function automatic payload_t random_payload();
    payload_t data;
    logic [31:0] word;

    for (int n = 0; n < PAYLOAD_BITS; n += 32) begin
      word = $urandom;
      for (int i = 0; i < 32 && n + i < PAYLOAD_BITS; i++)
        data[n + i] = word[i];
    end
    return data;
  endfunction

  function automatic void generate_frame();
    payload_t data;
    payload_t scrambled;
    payload_t received;
    payload_t descrambled;
    int codeword[SYMBOLS];
    int error_value[SYMBOLS];
    int errors;
    int position;
    bit quiet;
    bit line_quiet;
    bit bad_header;

    quiet = codeword_index < quiet_codewords;
    line_quiet = codeword_index >= zero_scrambled_first[LANE] && codeword_index <= zero_scrambled_last[LANE];
    data = quiet ? '0 : random_payload();

    // scrambler 1 + x^39 + x^58, running across codewords
    for (int n = 0; n < PAYLOAD_BITS; n++) begin
      if (line_quiet)
        data[n] = transmit_history[38] ^ transmit_history[57];
      scrambled[n] = data[n] ^ transmit_history[38] ^ transmit_history[57];
      transmit_history = {transmit_history[56:0], scrambled[n]};
    end

    for (int m = 0; m < MESSAGE_SYMBOLS; m++)
      codeword[SYMBOLS - 1 - m] = int'(scrambled[10 * m +: 10]);
    rs_encode(codeword);

    // symbol errors
    foreach (error_value[j])
      error_value[j] = 0;
    errors = 0;
    if (inject_errors && !quiet && alternate_clean) begin
      if (codeword_index % 2 == 1)
        errors = error_groups.size();
    end
    else if (inject_errors && !quiet) begin
      if (uncorrectable_every > 0 && codeword_index % uncorrectable_every == 0)
        errors = CORRECTABLE + 1 + $urandom_range(0, 4);
      else
        errors = $urandom_range(min_correctable, max_correctable);
    end
    else if (codeword_index == lone_error_codeword[LANE])
      errors = max_correctable;

    // one symbol in each listed group, or anywhere
    for (int e = 0; e < errors; e++) begin
      do
        if (alternate_clean)
          position = SYMBOLS - 1 - 4 * error_groups[e] - $urandom_range(0, 3);
        else
          position = $urandom_range(0, SYMBOLS - 1);
      while (error_value[position] != 0);
      error_value[position] = $urandom_range(1, 1023);
    end

    // values that sum to zero make the first discrepancy zero
    if (cancelling_errors && errors >= 2) begin
      int sum;

      sum = 0;
      foreach (error_value[j])
        if (error_value[j] != 0 && j != position)
          sum ^= error_value[j];
      if (sum == 0)
        sum = 1;
      error_value[position] = sum;
    end
    if (errors > CORRECTABLE)
      injected_failures[LANE]++;
    else
      injected_symbols[LANE] += errors;

    // what the decoder hands on: corrected, or the received symbols when it cannot
    received = scrambled;
    if (errors > CORRECTABLE)
      for (int m = 0; m < MESSAGE_SYMBOLS; m++)
        received[10 * m +: 10] ^= 10'(error_value[SYMBOLS - 1 - m]);
    for (int n = 0; n < PAYLOAD_BITS; n++) begin
      descrambled[n] = received[n] ^ receive_history[38] ^ receive_history[57];
      receive_history = {receive_history[56:0], received[n]};
    end
    expected[LANE].push_back(descrambled);

    // header, then c543 first, each symbol least significant bit first
    bad_header = codeword_index >= bad_header_first[LANE] && codeword_index <= bad_header_last[LANE];
    for (int i = 0; i < 10; i++)
      line.push_back((i < 5) ^ (bad_header && i == 0));
    pending_starts.push_back(line_position + longint'(line.size()));
    for (int j = SYMBOLS - 1; j >= 0; j--)
      for (int i = 0; i < 10; i++)
        line.push_back(1'((codeword[j] ^ error_value[j]) >> i));

    // bits added or taken out after the codeword move every later header by as many bits
    if (codeword_index == line_slip_codeword[LANE]) begin
      if (!line_quiet)
        fail($sformatf("lane %0d slips the line after codeword %0d, which is not scrambled zeros", LANE,
                       codeword_index));
      for (int i = 0; i < line_slip_bits[LANE]; i++)
        line.push_back(1'b0);
      for (int i = 0; i > line_slip_bits[LANE]; i--)
        void'(line.pop_back());
    end

    codeword_index++;
    transmitted[LANE] = codeword_index;
  endfunction

  function automatic logic [63:0] next_word();
    logic [63:0] word;

    while (line.size() < 64)
      generate_frame();
    for (int i = 0; i < 64; i++)
      word[i] = line.pop_front();
    if (pending_starts.size() > 0 && pending_starts[0] < line_position + 64) begin
      start_in_flight = 1'b1;
      start_bit = int'(pending_starts.pop_front() - line_position);
    end
    line_position += 64;
    if (reverse_words[LANE])
      word = {<<{word}};
    return word;
  endfunction

  function automatic int next_period();
    longint remaining;

    if (!catch_up[LANE])
      return rx_period_ps[LANE];
    remaining = grid_origin + (edges + 1) * grid_period_ps[LANE] - $time;
    if (remaining > 3000)
      return 3000;
    catch_up[LANE] = 1'b0;
    return int'(remaining);
  endfunction

  initial begin
    int period;
    int high;
    logic [63:0] word;

    rx_clk = 1'b0;
    phy_data = '0;
    line_position = 0;
    codeword_index = 0;
    transmit_history = '0;
    receive_history = '0;
    edges = 0;
    wait (sources_running);
    void'($urandom(random_seed * 8 + LANE + 1));
    #(rx_phase_ps[LANE]);
    for (int i = 0; i < lead_bits[LANE]; i++)
      line.push_back(quiet_codewords > 0 ? 1'b0 : 1'($urandom));
    grid_origin = $time;
    source_origin_ps[LANE] = grid_origin;
    previous_edge = $time;
    forever begin
      rx_clk = 1'b1;

      // the word driven at the last falling edge is captured now
      if (start_in_flight) begin
        start_edge_ps[LANE].push_back($time);
        start_time64[LANE].push_back(64 * $time - longint'(63 - start_bit) * ($time - previous_edge));
        start_in_flight = 1'b0;
      end
      word = next_word();
      previous_edge = $time;

      // The word moves at the falling edge, because a word driven at the rising edge is captured
      // there by one simulator and at the next rising edge by another.
      period = next_period();
      high = period / 2;
      #(high) rx_clk = 1'b0;
      phy_data = word;
      #(period - high);
      edges++;
    end
  end

endmodule
