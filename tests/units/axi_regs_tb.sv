module axi_regs_tb;

  timeunit 1ps;
  timeprecision 100fs;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = 32'h4A52_0201;
  localparam int CFG_PULSES_PS [2] = '{300, 3000};

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic core_reset_early_n;
  logic core_reset_n;
  logic cfg_reset_n;

  logic [7:0]  axi_awaddr = '0;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [7:0]  axi_araddr = '0;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;

  logic             write_request;
  logic [5:0]       write_select;
  logic [31:0]      write_data;
  logic [3:0]       write_strobe;
  logic             write_acknowledge;
  logic             access_enable;
  logic [3:0]       lane_enable;
  logic [3:0]       bit_reverse;
  logic [15:0]      release_period;
  logic [15:0]      release_offset;
  logic [15:0]      pacing_beats;
  logic             clear_counters;
  logic             rearm;

  logic [3:0]       drift = '0;
  logic [3:0]       overflow = '0;
  logic [3:0]       underflow = '0;
  logic [3:0]       lock_lost = '0;
  logic [3:0]       missing = '0;
  logic             sysref_off_grid = 1'b0;
  logic [3:0]       lane_lock = 4'b1011;
  logic [3:0]       lane_running = 4'b0011;
  logic [3:0]       lane_out = 4'b1000;
  logic             counter_running = 1'b1;
  logic [3:0][23:0] lane_corrected;
  logic [3:0][15:0] lane_failed;
  logic [3:0][7:0]  lane_slips;
  logic [3:0][7:0]  lane_lock_losses;
  logic [3:0][6:0]  release_age;
  logic [3:0][7:0]  fill;

  logic [7:0]       mirror_lane_control;
  logic [15:0]      mirror_period;
  logic [15:0]      mirror_offset;
  logic [15:0]      mirror_pacing;
  logic [16:0]      mirror_link_status;
  logic [20:0]      mirror_events;
  logic [3:0][23:0] mirror_corrected;
  logic [3:0][15:0] mirror_failed;
  logic [3:0][15:0] mirror_slips;
  logic [3:0][15:0] mirror_deskew;

  int errors = 0;

  // cfg_clk rises with every second core_clk rising edge
  always #445.5 core_clk = ~core_clk;

  initial begin
    #445.5;
    cfg_clk = 1'b1;
    forever #891 cfg_clk = ~cfg_clk;
  end

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_reset_early_n)
  );

  reset_sync u_core_logic_reset (
    .clk       (core_clk),
    .rst_n_in  (core_reset_early_n),
    .test_mode (1'b0),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (1'b0),
    .rst_n_out (cfg_reset_n)
  );

  axi_regs u_axi_regs (
    .clk              (cfg_clk),
    .rst_n            (cfg_reset_n),
    .core_rst_early_n (core_reset_early_n),
    .*
  );

  cfg_bridge u_cfg_bridge (
    .cfg_rst_n        (cfg_reset_n),
    .core_rst_n       (core_reset_n),
    .core_rst_early_n (core_reset_early_n),
    .*
  );

  // status inputs that differ in every field
  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_corrected[lane] = 24'h10_0000 * (lane + 1) + 24'h345;
      lane_failed[lane] = 16'h1100 * (lane + 1) + 16'h7;
      lane_slips[lane] = 8'h20 + 8'(lane);
      lane_lock_losses[lane] = 8'h40 + 8'(lane);
      release_age[lane] = 7'(10 * lane + 3);
      fill[lane] = 8'(30 + lane);
    end
  end

  // readies: low while either domain's logic is in reset and in the cfg_clk cycle after
  logic [3:0] core_samples = '0;
  logic [1:0] cfg_samples = '0;
  int         ready_checks = 0;
  bit         valids_withdrawn = 1'b0;

  always @(posedge core_clk) begin
    core_samples <= {core_samples[2:0], core_reset_n};
    if (!core_reset_n && (axi_awready || axi_wready || axi_arready)) begin
      $error("ready high while core logic is in reset");
      errors++;
    end
  end

  always @(posedge cfg_clk) begin
    cfg_samples <= {cfg_samples[0], cfg_reset_n};
    if ((core_samples != 4'hF || cfg_samples != 2'b11 || !cfg_reset_n) && (axi_awready || axi_wready || axi_arready)) begin
      $error("ready high during or right after a reset");
      errors++;
    end
    if (axi_awready != axi_wready) begin
      $error("awready and wready differ");
      errors++;
    end
    if (axi_awready && !(axi_awvalid && axi_wvalid) && !valids_withdrawn) begin
      $error("write ready without both valids");
      errors++;
    end
    if (!cfg_reset_n && (axi_bvalid || axi_rvalid)) begin
      $error("response offered while the cfg logic is in reset");
      errors++;
    end
    if (!cfg_reset_n) begin
      ready_checks++;
    end
  end

  // command pulses
  int clear_pulses = 0;
  int rearm_pulses = 0;

  always @(posedge core_clk) begin
    clear_pulses += int'(clear_counters);
    rearm_pulses += int'(rearm);
  end

  longint cfg_cycle = 0;
  longint write_accepted = 0;
  longint read_accepted = 0;
  int     responses_offered = 0;

  always @(posedge cfg_clk) begin
    cfg_cycle <= cfg_cycle + 1;
    responses_offered += int'(axi_bvalid === 1'b1 || axi_rvalid === 1'b1);
    if (axi_awready && axi_awvalid) begin
      write_accepted = cfg_cycle;
    end
    if (axi_arready && axi_arvalid) begin
      read_accepted = cfg_cycle;
    end
  end

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    @(negedge cfg_clk);
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    do @(posedge cfg_clk); while (!(axi_awready && axi_wready));
    @(negedge cfg_clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    do @(posedge cfg_clk); while (!axi_bvalid);
    response = axi_bresp;
    @(negedge cfg_clk);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge cfg_clk);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    do @(posedge cfg_clk); while (!axi_arready);
    @(negedge cfg_clk);
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    do @(posedge cfg_clk); while (!axi_rvalid);
    data = axi_rdata;
    response = axi_rresp;
    @(negedge cfg_clk);
    axi_rready = 1'b0;
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected, input string what);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== expected) begin
      $error("%s: write to %h answered %b, expected %b", what, address, response, expected);
      errors++;
    end
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected, input logic [1:0] expected_response,
                             input string what);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (data !== expected || response !== expected_response) begin
      $error("%s: read of %h gave %h/%b, expected %h/%b", what, address, data, response, expected, expected_response);
      errors++;
    end
  endtask

  task automatic expect_value(input longint got, input longint expected, input string what);
    if (got != expected) begin
      $error("%s: %0h, expected %0h", what, got, expected);
      errors++;
    end
  endtask

  task automatic reset_pulse(input int delay, input bit cfg_domain);
    repeat (delay) @(negedge cfg_clk);
    if (cfg_domain) begin
      cfg_rst_n = 1'b0;
    end else begin
      core_rst_n = 1'b0;
    end
    repeat (6) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
  endtask

  task automatic request_period(input bit write, input logic [31:0] data);
    if (write) begin
      axi_awaddr = 8'h08;
      axi_wdata = data;
      axi_wstrb = 4'hF;
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
    end else begin
      axi_araddr = 8'h08;
      axi_arvalid = 1'b1;
    end
  endtask

  // The master shares a cfg reset that falls 1 ps after the readies rise and drops its valids with the
  // pin, so the access is abandoned before its handshake edge.
  task automatic abandoned_access(input bit write, input int low_ps);
    string what;
    int    counted;

    what = $sformatf("%s abandoned at a %0d ps cfg reset", write ? "write" : "read", low_ps);
    expect_write(8'h08, 32'h0000_0300, 4'hF, OKAY, what);
    @(negedge cfg_clk);
    request_period(write, 32'h0000_0400);
    @(posedge cfg_clk);
    #1;
    if (!(write ? axi_awready && axi_wready : axi_arready)) begin
      $error("%s: the idle slave raised no ready", what);
      errors++;
    end
    counted = responses_offered;
    cfg_rst_n = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    valids_withdrawn = 1'b1;
    #(low_ps);
    cfg_rst_n = 1'b1;
    repeat (10) @(posedge cfg_clk);
    valids_withdrawn = 1'b0;
    expect_value(responses_offered - counted, 0, {what, ", responses"});
    expect_read(8'h08, 32'h0000_0300, OKAY, what);
  endtask

  // A response waits with its ready low when cfg_rst_n falls. The master is not in reset and raises the
  // ready 1 ps after the second cfg_clk edge from the fall, at which the cfg logic enters reset.
  task automatic response_at_cfg_reset(input bit write, input int low_ps);
    string what;
    int    counted;

    what = $sformatf("%s response at a %0d ps cfg reset", write ? "write" : "read", low_ps);
    @(negedge cfg_clk);
    request_period(write, 32'h0000_0500);
    do @(posedge cfg_clk); while (!(write ? axi_awready : axi_arready));
    @(negedge cfg_clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    do @(posedge cfg_clk); while (!(write ? axi_bvalid : axi_rvalid));
    #1;
    cfg_rst_n = 1'b0;
    fork
      begin
        #(low_ps);
        cfg_rst_n = 1'b1;
      end
      begin
        repeat (2) @(posedge cfg_clk);
        #1;
        counted = responses_offered;
        axi_bready = write;
        axi_rready = !write;
      end
    join
    do @(posedge cfg_clk); while (!cfg_reset_n);
    repeat (4) @(posedge cfg_clk);
    expect_value(responses_offered - counted, 0, {what, ", responses from the reset"});
    @(negedge cfg_clk);
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    if (write) begin
      expect_read(8'h08, 32'h0000_0500, OKAY, {what, ", value kept"});
    end
  endtask

  task automatic check_defaults(input string what);
    expect_read(8'h04, 32'h0000_000F, OKAY, {what, " LANE_CTRL"});
    expect_read(8'h08, 32'd2725, OKAY, {what, " RELEASE_PERIOD"});
    expect_read(8'h0C, 32'd100, OKAY, {what, " RELEASE_OFFSET"});
    expect_read(8'h10, 32'd2313, OKAY, {what, " PACING_BEATS"});
    expect_read(8'h1C, 32'd0, OKAY, {what, " EVENTS"});
  endtask

  // the write is answered only once the working copy holds the value
  always @(posedge cfg_clk) begin
    if (axi_bvalid && axi_bready && axi_bresp == OKAY && u_axi_regs.write_select[1]) begin
      if (release_period != ((u_axi_regs.write_data[15:0] & {{8{u_axi_regs.write_strobe[1]}}, {8{u_axi_regs.write_strobe[0]}}})
                             | (release_period & ~{{8{u_axi_regs.write_strobe[1]}}, {8{u_axi_regs.write_strobe[0]}}}))) begin
        $error("RELEASE_PERIOD working copy %0d at the write response", release_period);
        errors++;
      end
    end
  end

  initial begin
    logic [31:0] data;
    logic [1:0]  response;
    int          lost;

    repeat (6) @(posedge cfg_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // reset values and every register through the mirror
    expect_read(8'h00, ID_VALUE, OKAY, "ID");
    check_defaults("reset");
    expect_read(8'h14, 32'd0, OKAY, "COMMAND");
    expect_read(8'h18, 32'h0001_083B, OKAY, "LINK_STATUS");
    for (int lane = 0; lane < 4; lane++) begin
      expect_read(8'(8'h20 + 16 * lane), {8'd0, lane_corrected[lane]}, OKAY, "LANE_CORRECTED");
      expect_read(8'(8'h24 + 16 * lane), {16'd0, lane_failed[lane]}, OKAY, "LANE_FAILED");
      expect_read(8'(8'h28 + 16 * lane), {16'd0, lane_lock_losses[lane], lane_slips[lane]}, OKAY, "LANE_SLIPS");
      expect_read(8'(8'h2C + 16 * lane), {16'd0, fill[lane], 1'b0, release_age[lane]}, OKAY, "LANE_DESKEW");
    end
    expect_read(8'h0B, 32'd2725, OKAY, "low address bits ignored");

    // full writes, read back and working copies
    expect_write(8'h04, 32'hFFFF_FF5A, 4'hF, OKAY, "LANE_CTRL");
    expect_write(8'h08, 32'hFFFF_1234, 4'hF, OKAY, "RELEASE_PERIOD");
    expect_write(8'h0C, 32'h0000_0567, 4'hF, OKAY, "RELEASE_OFFSET");
    expect_write(8'h10, 32'h0000_0909, 4'hF, OKAY, "PACING_BEATS");
    expect_read(8'h04, 32'h0000_005A, OKAY, "LANE_CTRL");
    expect_read(8'h08, 32'h0000_1234, OKAY, "RELEASE_PERIOD");
    expect_read(8'h0C, 32'h0000_0567, OKAY, "RELEASE_OFFSET");
    expect_read(8'h10, 32'h0000_0909, OKAY, "PACING_BEATS");
    expect_value({bit_reverse, lane_enable}, 8'h5A, "lane controls");
    expect_value(release_period, 16'h1234, "period working copy");
    expect_value(release_offset, 16'h0567, "offset working copy");

    // byte strobes
    expect_write(8'h08, 32'hFFFF_FFAB, 4'b0001, OKAY, "period low byte");
    expect_read(8'h08, 32'h0000_12AB, OKAY, "period low byte");
    expect_write(8'h08, 32'hFFFF_CDFF, 4'b0010, OKAY, "period high byte");
    expect_read(8'h08, 32'h0000_CDAB, OKAY, "period high byte");
    expect_write(8'h04, 32'h0000_0000, 4'b1110, OKAY, "lane control without byte 0");
    expect_read(8'h04, 32'h0000_005A, OKAY, "lane control without byte 0");
    expect_write(8'h0C, 32'h0000_0000, 4'b0000, OKAY, "offset without strobes");
    expect_read(8'h0C, 32'h0000_0567, OKAY, "offset without strobes");

    // unmapped addresses and read-only registers
    expect_write(8'h60, 32'hFFFF_FFFF, 4'hF, SLVERR, "write 0x60");
    expect_write(8'hFC, 32'hFFFF_FFFF, 4'hF, SLVERR, "write 0xFC");
    expect_read(8'h60, 32'd0, SLVERR, "read 0x60");
    expect_read(8'hFC, 32'd0, SLVERR, "read 0xFC");
    expect_write(8'h00, 32'h0, 4'hF, OKAY, "write ID");
    expect_write(8'h18, 32'h0, 4'hF, OKAY, "write LINK_STATUS");
    expect_write(8'h5C, 32'h0, 4'hF, OKAY, "write LANE_DESKEW 3");
    expect_read(8'h00, ID_VALUE, OKAY, "ID after write");
    expect_read(8'h5C, {16'd0, fill[3], 1'b0, release_age[3]}, OKAY, "LANE_DESKEW 3 after write");
    expect_read(8'h08, 32'h0000_CDAB, OKAY, "period after unmapped writes");

    // commands act once per write and only with their strobe
    expect_write(8'h14, 32'h0000_0001, 4'hF, OKAY, "clear");
    expect_write(8'h14, 32'h0000_0002, 4'hF, OKAY, "re-arm");
    expect_write(8'h14, 32'h0000_0003, 4'b1110, OKAY, "command without byte 0");
    expect_write(8'h14, 32'h0000_0003, 4'hF, OKAY, "both commands");
    expect_value(clear_pulses, 2, "clear pulses");
    expect_value(rearm_pulses, 2, "re-arm pulses");

    // events: set by pulses, cleared by ones, a held event outlasts its clear
    @(negedge core_clk);
    drift = 4'b0101;
    missing = 4'b1000;
    sysref_off_grid = 1'b1;
    @(negedge core_clk);
    drift = '0;
    missing = '0;
    sysref_off_grid = 1'b0;
    overflow = 4'b0010;
    underflow = 4'b0100;
    lock_lost = 4'b0001;
    @(negedge core_clk);
    overflow = '0;
    underflow = '0;
    lock_lost = '0;
    expect_read(8'h1C, 32'h0018_1425, OKAY, "EVENTS set");
    expect_write(8'h1C, 32'h0000_0004, 4'hF, OKAY, "clear one drift bit");
    expect_read(8'h1C, 32'h0018_1421, OKAY, "EVENTS after one clear");
    expect_write(8'h1C, 32'hFFFF_FFFF, 4'b0100, OKAY, "clear byte 2");
    expect_read(8'h1C, 32'h0000_1421, OKAY, "EVENTS after byte 2 clear");
    fork
      expect_write(8'h1C, 32'hFFFF_FFFF, 4'hF, OKAY, "clear in the cycle of an event");
      begin
        @(negedge core_clk iff u_cfg_bridge.write_pulse);
        drift[1] = 1'b1;
        @(negedge core_clk);
        drift[1] = 1'b0;
      end
    join
    expect_read(8'h1C, 32'h0000_0002, OKAY, "event wins over its clear");
    expect_write(8'h1C, 32'h0000_0002, 4'hF, OKAY, "clear the event");
    expect_read(8'h1C, 32'h0000_0000, OKAY, "EVENTS clear");

    // write then read at once, and a write and a read that meet in one cycle
    expect_write(8'h10, 32'h0000_0123, 4'hF, OKAY, "pacing before read");
    expect_read(8'h10, 32'h0000_0123, OKAY, "read right after the response");
    fork
      expect_write(8'h10, 32'h0000_0456, 4'hF, OKAY, "meeting write");
      expect_read(8'h10, 32'h0000_0456, OKAY, "meeting read");
    join
    if (write_accepted >= read_accepted) begin
      $error("meeting read taken before the write");
      errors++;
    end

    // write address alone does not hold back a read
    @(negedge cfg_clk);
    axi_awaddr = 8'h0C;
    axi_awvalid = 1'b1;
    axi_wstrb = 4'hF;
    expect_read(8'h0C, 32'h0000_0567, OKAY, "read beside a lone write address");
    if (axi_awready) begin
      $error("awready without wvalid");
      errors++;
    end
    axi_wdata = 32'h0000_0321;
    axi_wvalid = 1'b1;
    do @(posedge cfg_clk); while (!axi_awready);
    @(negedge cfg_clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    do @(posedge cfg_clk); while (!axi_bvalid);
    @(negedge cfg_clk);
    axi_bready = 1'b0;
    expect_read(8'h0C, 32'h0000_0321, OKAY, "late write data");

    // cfg reset alone in mid-transaction: the link side keeps its values
    fork
      begin
        @(negedge cfg_clk);
        axi_araddr = 8'h08;
        axi_arvalid = 1'b1;
      end
      begin
        @(posedge cfg_clk);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b0;
        ready_checks = 0;
        repeat (10) @(posedge cfg_clk);
        @(negedge cfg_clk);
        axi_arvalid = 1'b0;
        axi_rready = 1'b0;
        cfg_rst_n = 1'b1;
      end
    join
    expect_value(ready_checks > 0, 1, "cfg reset seen");
    expect_value(release_period, 16'hCDAB, "period through cfg reset");
    expect_value(release_offset, 16'h0321, "offset through cfg reset");
    expect_value(clear_pulses + rearm_pulses, 4, "no command from cfg reset");
    do @(posedge cfg_clk); while (!cfg_reset_n);
    expect_read(8'h08, 32'h0000_CDAB, OKAY, "first read after cfg reset");
    expect_read(8'h04, 32'h0000_005A, OKAY, "lane control after cfg reset");

    // core reset alone: working copies and events return to defaults
    drift[3] = 1'b1;
    @(negedge core_clk);
    drift[3] = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (12) @(posedge cfg_clk);
    @(negedge cfg_clk);
    core_rst_n = 1'b1;
    do @(posedge core_clk); while (!core_reset_n);
    check_defaults("after core reset");
    expect_value(release_period, 16'd2725, "period after core reset");

    // an access presented in the first cycle after each reset waits and completes
    expect_write(8'h08, 32'h0000_0BBB, 4'hF, OKAY, "period before core reset");
    core_rst_n = 1'b0;
    repeat (8) @(posedge cfg_clk);
    core_rst_n = 1'b1;
    do @(posedge cfg_clk); while (!core_reset_n);
    expect_read(8'h08, 32'd2725, OKAY, "first read after core reset");
    cfg_rst_n = 1'b0;
    repeat (6) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    do @(posedge cfg_clk); while (!cfg_reset_n);
    expect_write(8'h0C, 32'h0000_0222, 4'hF, OKAY, "first write after cfg reset");
    expect_read(8'h0C, 32'h0000_0222, OKAY, "read of first write after cfg reset");

    // cfg resets between the readies and the handshake, and beside a waiting response
    foreach (CFG_PULSES_PS[pulse]) begin
      abandoned_access(1'b1, CFG_PULSES_PS[pulse]);
      abandoned_access(1'b0, CFG_PULSES_PS[pulse]);
      response_at_cfg_reset(1'b1, CFG_PULSES_PS[pulse]);
      response_at_cfg_reset(1'b0, CFG_PULSES_PS[pulse]);
    end

    // requests held through each reset, asserted at every phase of the slave
    for (int phase = 0; phase < 16; phase++) begin
      @(negedge cfg_clk);
      axi_araddr = 8'h00;
      axi_arvalid = 1'b1;
      axi_rready = 1'b1;
      reset_pulse(phase % 8, phase < 8);
      repeat (12) @(negedge cfg_clk);
      axi_arvalid = 1'b0;
      do @(posedge cfg_clk); while (axi_rvalid);
      @(negedge cfg_clk);
      axi_rready = 1'b0;
      @(negedge cfg_clk);
      axi_awaddr = 8'h0C;
      axi_wdata = 32'(phase);
      axi_wstrb = 4'hF;
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
      axi_bready = 1'b1;
      reset_pulse(phase % 8, phase >= 8);
      do @(posedge cfg_clk); while (!axi_awready);
      @(negedge cfg_clk);
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      do @(posedge cfg_clk); while (!axi_bvalid);
      @(negedge cfg_clk);
      axi_bready = 1'b0;
      expect_read(8'h0C, 32'(phase), OKAY, "write held through a reset");
    end

    // a write caught by a core reset is lost and answered, never left hanging
    lost = 0;
    for (int delay = 0; delay < 8; delay++) begin
      fork
        axi_write(8'h10, 32'h0000_0777, 4'hF, response);
        begin
          do begin
            @(posedge cfg_clk);
            #1;
          end while (!axi_awready);
          repeat (delay) @(posedge core_clk);
          #1;
          core_rst_n = 1'b0;
        end
      join
      if (response == SLVERR) begin
        lost++;
      end
      repeat (4) @(posedge cfg_clk);
      core_rst_n = 1'b1;
      do @(posedge cfg_clk); while (!core_reset_n);
      expect_read(8'h10, 32'd2313, OKAY, "pacing after a caught write");
    end
    if (lost == 0) begin
      $error("no write was caught waiting by a core reset");
      errors++;
    end
    $display("writes answered SLVERR at a core reset: %0d of 8", lost);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
