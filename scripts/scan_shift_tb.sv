`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam realtime PERIOD = 10.0;
  localparam int PATTERN_BITS = 64;

  localparam int SCAN_CHAINS = CHAINS;

  `include "dut_ports.svh"

  `SCAN_DUT dut (.*);

  // every clock pin shifts together, with the resets released and the synchronizers bypassed
  initial begin
    clear_inputs();
    {core_rst_n, cfg_rst_n, rx_rst_n, rx_rst_n0, rx_rst_n1, rx_rst_n2, rx_rst_n3} = '1;
    scan_en = 1'b1;
    test_mode = 1'b1;
  end

  always #(PERIOD / 2) {core_clk, cfg_clk, rx_clk, rx_clk0, rx_clk1, rx_clk2, rx_clk3} =
    ~{core_clk, cfg_clk, rx_clk, rx_clk0, rx_clk1, rx_clk2, rx_clk3};

  initial begin
    logic [PATTERN_BITS-1:0] pattern [CHAINS];
    int mismatches [CHAINS];
    bit early [CHAINS];
    int cycles;
    int failed;

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = {$urandom, $urandom};
      mismatches[chain] = 0;
      early[chain] = 1'b0;
      if (CHAIN_LENGTH[chain] + PATTERN_BITS > cycles)
        cycles = CHAIN_LENGTH[chain] + PATTERN_BITS;
    end

    // the pattern enters on the first edges, and chain N shows bit i after edge CHAIN_LENGTH[N] + i
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] <= edge_count <= PATTERN_BITS ? pattern[chain][edge_count - 1] : 1'b0;
      @(posedge core_clk);
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;

        position = edge_count - CHAIN_LENGTH[chain];
        if (position == -1 && !$isunknown(scan_out[chain]))
          early[chain] = 1'b1;
        if (position >= 0 && position < PATTERN_BITS &&
            scan_out[chain] !== (pattern[chain][position] ^ CHAIN_INVERTED[chain])) begin
          if (mismatches[chain] == 0)
            $display("chain %0d: bit %0d reads %b after edge %0d", chain, position, scan_out[chain], edge_count);
          mismatches[chain]++;
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] || early[chain]) begin
        failed++;
        $display("chain %0d: %0d flops, %0d lock-up latches, %0d behind clock gates, %0d of %0d bits wrong%s",
                 chain, CHAIN_LENGTH[chain], CHAIN_LATCHES[chain], CHAIN_GATED[chain], mismatches[chain],
                 PATTERN_BITS, early[chain] ? ", data one edge early" : "");
      end
      else
        $display("chain %0d: %0d flops, %0d lock-up latches, %0d behind clock gates, %0d bits after exactly %0d edges%s",
                 chain, CHAIN_LENGTH[chain], CHAIN_LATCHES[chain], CHAIN_GATED[chain], PATTERN_BITS,
                 CHAIN_LENGTH[chain], CHAIN_INVERTED[chain] ? ", inverted" : "");
    end
    if (failed) begin
      $error("%0d scan chains failed", failed);
      $display("FAIL: scan shift, %0d of %0d chains", failed, CHAINS);
    end
    else
      $display("PASS: scan shift, %0d chains", CHAINS);
    $finish;
  end

endmodule
