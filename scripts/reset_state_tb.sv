`timescale 1ns/1ps

module reset_state_tb;

  localparam realtime CORE_PERIOD = 0.891;
  localparam realtime RX_PERIOD = 1.584;
  localparam int RESET_CYCLES = 32;
  localparam int SETTLE_CYCLES = 8;
  localparam int WATCH_CYCLES = 200;
  localparam int ACCESS_LIMIT = 64;

`ifdef TOP_LEVEL
  localparam int SCAN_CHAINS = 9;
  localparam string LEVEL = "gazelle_jrx";

  `include "dut_ports.svh"

  gazelle_jrx dut (.*);
`else
  localparam int SCAN_CHAINS = 2;
  localparam string LEVEL = "jrx_lane";

  `include "dut_ports.svh"

  jrx_lane dut (.*);
`endif

  unknown_watch_pkg::unknown_watch outputs = new();

  initial begin
    clear_inputs();
    ctl_enable = 1'b1;
  end

  // cfg_clk rises with every second core_clk edge
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(CORE_PERIOD) cfg_clk = ~cfg_clk;
  always #(RX_PERIOD / 2) {rx_clk, rx_clk0, rx_clk1, rx_clk2, rx_clk3} = ~{rx_clk, rx_clk0, rx_clk1, rx_clk2, rx_clk3};

  task automatic watch_controls();
`ifdef TOP_LEVEL
    outputs.watch("out_valid", out_valid);
    outputs.watch("out_frame_start", out_frame_start);
    outputs.watch("out_data", out_data);
    outputs.watch("axi_awready", axi_awready);
    outputs.watch("axi_wready", axi_wready);
    outputs.watch("axi_bvalid", axi_bvalid);
    outputs.watch("axi_bresp", axi_bresp);
    outputs.watch("axi_arready", axi_arready);
    outputs.watch("axi_rvalid", axi_rvalid);
    outputs.watch("axi_rresp", axi_rresp);
`else
    outputs.watch("lane_valid", lane_valid);
    outputs.watch("lane_frame_start", lane_frame_start);
    outputs.watch("lane_frame_half", lane_frame_half);
    outputs.watch("sts_lock", sts_lock);
    outputs.watch("sts_corrected", sts_corrected);
    outputs.watch("sts_failed", sts_failed);
    outputs.watch("sts_slips", sts_slips);
    outputs.watch("sts_lock_losses", sts_lock_losses);
`endif
  endtask

  task automatic read_status(logic [7:0] address, string name);
    int waited;

    @(posedge cfg_clk);
    axi_araddr <= address;
    axi_arvalid <= 1'b1;
    axi_rready <= 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (axi_arready !== 1'b1 && waited < ACCESS_LIMIT);
    axi_arvalid <= 1'b0;
    while (axi_rvalid !== 1'b1 && waited < ACCESS_LIMIT) begin
      @(posedge cfg_clk);
      waited++;
    end
    axi_rready <= 1'b0;
    if (waited >= ACCESS_LIMIT) begin
      outputs.watch({name, " access"}, 'x);
      return;
    end
    outputs.watch(name, axi_rdata);
    outputs.watch({name, " response"}, axi_rresp);
  endtask

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    fork
      begin
        @(posedge rx_clk);
        {rx_rst_n, rx_rst_n0, rx_rst_n1, rx_rst_n2, rx_rst_n3} <= '1;
      end
      begin
        @(posedge cfg_clk);
        {core_rst_n, cfg_rst_n} <= '1;
      end
    join
    repeat (SETTLE_CYCLES) @(posedge core_clk);

    repeat (WATCH_CYCLES) begin
      @(negedge core_clk);
      watch_controls();
    end

`ifdef TOP_LEVEL
    // status registers are read once the outputs have been watched
    read_status(8'h18, "LINK_STATUS");
    read_status(8'h1C, "EVENTS");
    for (int lane = 0; lane < 4; lane++) begin
      read_status(8'h20 + 8'(16 * lane), $sformatf("LANE_CORRECTED%0d", lane));
      read_status(8'h24 + 8'(16 * lane), $sformatf("LANE_FAILED%0d", lane));
      read_status(8'h28 + 8'(16 * lane), $sformatf("LANE_SLIPS%0d", lane));
      read_status(8'h2C + 8'(16 * lane), $sformatf("LANE_DESKEW%0d", lane));
    end
    @(negedge core_clk);
    watch_controls();
`endif

    void'(outputs.report($sformatf("%s reset, %0d cycles watched", LEVEL, WATCH_CYCLES)));
    $finish;
  end

endmodule
