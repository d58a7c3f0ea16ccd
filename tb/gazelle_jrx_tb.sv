module gazelle_jrx_tb;

  import jrx_tb_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam longint WATCHDOG_PS = 64'd80_000_000;

  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic [3:0] rx_rst_n;
  logic sysref;
  logic [3:0] rx_clk;
  logic [63:0] phy_data [4];

  logic [159:0] out_data;
  logic out_valid;
  logic out_frame_start;

  logic [7:0] axi_awaddr;
  logic axi_awvalid;
  logic axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_wvalid;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready;
  logic [7:0] axi_araddr;
  logic axi_arvalid;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_rready;
  logic [8:0] scan_out;

  gazelle_jrx dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .sysref          (sysref),
    .rx_clk0         (rx_clk[0]),
    .rx_clk1         (rx_clk[1]),
    .rx_clk2         (rx_clk[2]),
    .rx_clk3         (rx_clk[3]),
    .rx_rst_n0       (rx_rst_n[0]),
    .rx_rst_n1       (rx_rst_n[1]),
    .rx_rst_n2       (rx_rst_n[2]),
    .rx_rst_n3       (rx_rst_n[3]),
    .phy_data0       (phy_data[0]),
    .phy_data1       (phy_data[1]),
    .phy_data2       (phy_data[2]),
    .phy_data3       (phy_data[3]),
    .out_data        (out_data),
    .out_valid       (out_valid),
    .out_frame_start (out_frame_start),
    .axi_awaddr      (axi_awaddr),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_araddr      (axi_araddr),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (9'b0),
    .scan_out        (scan_out)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_source
    jrx_phy_source #(.LANE(lane)) u_source (
      .rx_clk   (rx_clk[lane]),
      .phy_data (phy_data[lane])
    );
  end

  jrx_output_checker u_checker (
    .core_clk        (core_clk),
    .out_data        (out_data),
    .out_valid       (out_valid),
    .out_frame_start (out_frame_start)
  );

  // core and cfg clocks from one process, so their edges coincide
  longint core_cycle = 0;

  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    core_cycle = 0;
    forever begin
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #446 core_clk = 1'b0;
      #445;
    end
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  longint cfg_edges = 0;

  always @(posedge cfg_clk)
    cfg_edges <= cfg_edges + 1;

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  initial begin
    #(WATCHDOG_PS);
    $display("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  // AXI4-Lite master, driven and sampled on the falling edge of cfg_clk
  longint accept_edge = 0;

  function automatic bit channel_ready(int channel);
    case (channel)
      0: return axi_awready === 1'b1 && axi_wready === 1'b1;
      1: return axi_bvalid === 1'b1;
      2: return axi_arready === 1'b1;
      default: return axi_rvalid === 1'b1;
    endcase
  endfunction

  // returns on the falling edge before the rising edge that completes the handshake
  task automatic wait_channel(int channel, inout int waited);
    #1;
    while (!channel_ready(channel) && waited < 2000) begin
      @(negedge cfg_clk);
      waited++;
      #1;
    end
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    int waited;

    @(negedge cfg_clk);
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_wvalid = 1'b1;
    waited = 1;
    wait_channel(0, waited);
    accept_edge = cfg_edges + 1;

    @(negedge cfg_clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    wait_channel(1, waited);
    response = axi_bresp;
    @(negedge cfg_clk);
    axi_bready = 1'b0;
    if (waited >= 2000)
      fail($sformatf("write to %h did not complete", address));
  endtask

  // at_once offers the address in the current time step, which must lie between cfg_clk edges
  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                          input bit at_once = 1'b0);
    int waited;

    if (!at_once)
      @(negedge cfg_clk);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    if (at_once)
      @(negedge cfg_clk);
    waited = 1;
    wait_channel(2, waited);
    accept_edge = cfg_edges + 1;

    @(negedge cfg_clk);
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    wait_channel(3, waited);
    data = axi_rdata;
    response = axi_rresp;
    @(negedge cfg_clk);
    axi_rready = 1'b0;
    if (waited >= 2000)
      fail($sformatf("read of %h did not complete", address));
  endtask

  // two writes to one address, the second offered right after the first is taken
  task automatic axi_write_pair(logic [7:0] address, logic [31:0] first, logic [31:0] second);
    int taken;
    int answered;
    int waited;

    @(negedge cfg_clk);
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = first;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    taken = 0;
    answered = 0;
    waited = 0;
    while (answered < 2 && waited < 2000) begin
      #1;
      if (axi_awvalid && axi_awready === 1'b1 && axi_wready === 1'b1)
        taken++;
      if (axi_bvalid === 1'b1) begin
        answered++;
        if (axi_bresp != 2'b00)
          fail($sformatf("write to %h answered %b", address, axi_bresp));
      end
      @(negedge cfg_clk);
      waited++;
      if (taken == 1)
        axi_wdata = second;
      if (taken == 2) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
      end
    end
    axi_bready = 1'b0;
    if (answered < 2)
      fail("back-to-back writes did not complete");
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    logic [1:0] response;

    axi_write(address, data, 4'hF, response);
    if (response != 2'b00)
      fail($sformatf("write to %h answered %b", address, response));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;

    axi_read(address, data, response);
    if (response != 2'b00)
      fail($sformatf("read of %h answered %b", address, response));
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] mask, logic [31:0] wanted, string what);
    logic [31:0] data;

    read_register(address, data);
    if ((data & mask) !== (wanted & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, wanted, mask));
  endtask

  // No ready and no response while the cfg logic is in reset, which is from the second cfg_clk edge
  // after the pin's fall to the fourth after its rise. No ready while the core side is in reset, where
  // a ready offered before the slave closed may still complete at core edge 4 after the fall.
  // At power-up the registers start anywhere, so the first reset is judged only once it has reached
  // the slave through the synchronizer's four stages.
  longint cfg_fall_edge = 0;
  longint cfg_rise_edge = 0;
  int cfg_edges_to_judge = 5;
  longint core_fall_cycle = 0;

  always @(negedge core_rst_n)
    core_fall_cycle = core_cycle;

  // The judge below reads the pin's state from here, so that a fall in its own time step counts from
  // the edge count that the fall records.
  bit cfg_pin_low = 1'b1;

  always @(cfg_rst_n)
    if (cfg_rst_n !== 1'b1) begin
      cfg_fall_edge = cfg_edges;
      cfg_pin_low = 1'b1;
    end
    else begin
      cfg_rise_edge = cfg_edges;
      cfg_pin_low = 1'b0;
    end

  always @(negedge cfg_clk) begin
    bit ready;
    bit cfg_in_reset;

    #1;
    ready = axi_awready === 1'b1 || axi_wready === 1'b1 || axi_arready === 1'b1;
    if (cfg_rst_n && core_rst_n && axi_awready !== axi_wready)
      fail($sformatf("awready %b and wready %b differ", axi_awready, axi_wready));
    cfg_in_reset = cfg_edges - cfg_fall_edge >= cfg_edges_to_judge &&
                   (cfg_pin_low || cfg_edges - cfg_rise_edge < 4);
    if (cfg_in_reset && ready)
      fail("an AXI channel is ready during a cfg reset");
    if (cfg_in_reset && (axi_bvalid === 1'b1 || axi_rvalid === 1'b1))
      fail($sformatf("an AXI response is offered during a cfg reset (bvalid %b, rvalid %b)", axi_bvalid,
                     axi_rvalid));
    if (!cfg_pin_low && cfg_edges - cfg_rise_edge >= 4)
      cfg_edges_to_judge = 2;
    if (!core_rst_n && cfg_edges_to_judge == 2 && core_cycle - core_fall_cycle >= 4 && ready)
      fail("an AXI channel is ready during a core reset");
  end

  // release points
  int release_period = 0;
  int release_offset = 0;
  int pacing_beats = 0;
  longint sysref_cycle = 0;
  bit sysref_seen = 0;

  // moved at a falling core_clk edge when called at a rising one, so the next rising edge samples it
  task automatic set_sysref(logic level);
    if ($time % CORE_PERIOD_PS == 0)
      @(negedge core_clk);
    sysref = level;
  endtask

  // The first SYSREF sets the grid, and later ones keep to it.
  task automatic pulse_sysref_at(longint cycle);
    while (core_cycle < cycle)
      @(posedge core_clk);
    if (!sysref_seen)
      sysref_cycle = cycle;
    sysref_seen = 1'b1;
    set_sysref(1'b1);
    wait_cycles(4);
    set_sysref(1'b0);
  endtask

  task automatic pulse_sysref();
    longint next;

    next = core_cycle + 4;
    if (sysref_seen)
      next = sysref_cycle + ((next - sysref_cycle + release_period - 1) / release_period) * release_period;
    pulse_sysref_at(next);
  endtask

  function automatic longint next_release(longint after);
    longint first;

    first = sysref_cycle + release_offset + 3;
    if (after <= first)
      return first;
    return first + ((after - first + release_period - 1) / release_period) * release_period;
  endfunction

  task automatic wait_release_point();
    longint point;

    point = next_release(core_cycle + 1);
    while (core_cycle < point + 40)
      @(posedge core_clk);
  endtask

  // A pin that moves in the time step of an edge that samples it is seen at that edge or at the next,
  // depending on the simulator's order of events. Every input therefore moves between the rising edges
  // of the clocks that sample it: the AXI inputs at a falling cfg_clk edge or 1 ps after a rising one,
  // SYSREF at a falling core_clk edge, each PHY word at a falling rx_clk edge, core_rst_n and cfg_rst_n
  // 1 ps after a rising core_clk edge or at a falling one, which no flop uses, and rx_rst_nN, which
  // core_clk samples too, 1 ps after a rising rx_clk edge and off the rising core_clk edges.

  // an input moved at a sampling edge fails the run
  localparam int CORE_CLOCK = 0;
  localparam int CFG_CLOCK = 1;
  localparam int RX_CLOCK = 2;
  localparam int CLOCKS = RX_CLOCK + LANES;

  string clock_name [CLOCKS] = '{"core_clk", "cfg_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"};
  longint edge_ps [CLOCKS];
  longint moved_ps [CLOCKS];
  string moved [CLOCKS];

  // time 0 is left out, where every input takes its first value while the design is held in reset
  function automatic void same_step(int clock, string input_name);
    if ($time > 0)
      fail($sformatf("%s moved in the time step of a rising %s edge", input_name, clock_name[clock]));
  endfunction

  function automatic void edge_seen(int clock);
    edge_ps[clock] = $time;
    if (moved_ps[clock] == $time)
      same_step(clock, moved[clock]);
  endfunction

  function automatic void input_moved(int clock, string input_name);
    moved_ps[clock] = $time;
    moved[clock] = input_name;
    if (edge_ps[clock] == $time)
      same_step(clock, input_name);
  endfunction

  always @(posedge core_clk)
    edge_seen(CORE_CLOCK);

  always @(posedge cfg_clk)
    edge_seen(CFG_CLOCK);

  always @(sysref)
    input_moved(CORE_CLOCK, "sysref");

  always @(core_rst_n)
    input_moved(CORE_CLOCK, "core_rst_n");

  always @(cfg_rst_n)
    input_moved(CFG_CLOCK, "cfg_rst_n");

  always @(axi_awaddr or axi_awvalid or axi_wdata or axi_wstrb or axi_wvalid or axi_bready or axi_araddr or
           axi_arvalid or axi_rready)
    input_moved(CFG_CLOCK, "an AXI input");

  for (genvar lane = 0; lane < LANES; lane++) begin : g_input_edges
    always @(posedge rx_clk[lane])
      edge_seen(RX_CLOCK + lane);

    always @(phy_data[lane])
      input_moved(RX_CLOCK + lane, $sformatf("phy_data%0d", lane));

    always @(rx_rst_n[lane]) begin
      input_moved(RX_CLOCK + lane, $sformatf("rx_rst_n%0d", lane));
      input_moved(CORE_CLOCK, $sformatf("rx_rst_n%0d", lane));
    end
  end

  // rx_clk rises on its lane's grid until a run changes its period
  function automatic bit rx_edge_now();
    for (int lane = 0; lane < LANES; lane++)
      if (($time - source_origin_ps[lane]) % grid_period_ps[lane] == 0)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic after_rx_edge(int lane);
    @(posedge rx_clk[lane]);
    #1;
    while ($time % CORE_PERIOD_PS == 0)
      #1;
  endtask

  // resets and stimulus
  string test_name = "";
  int seed = 0;
  bit [3:0] bit_reverse = '0;

  task automatic configure_sources(int rx_period, int skew_words);
    for (int lane = 0; lane < LANES; lane++) begin
      rx_period_ps[lane] = rx_period;
      grid_period_ps[lane] = rx_period;
      rx_phase_ps[lane] = 1000 + $urandom_range(0, rx_period - 1);
      lead_bits[lane] = $urandom_range(0, 63) + 64 * $urandom_range(0, skew_words);
      reverse_words[lane] = bit_reverse[lane];
    end
  endtask

  task automatic start_link(bit [3:0] held_lanes);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    rx_rst_n = 4'b0;
    sysref = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    axi_awaddr = '0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_araddr = '0;
    sources_running = 1'b1;
    wait_cycles(20);
    #1;
    while (rx_edge_now())
      #1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    rx_rst_n = ~held_lanes;
    wait_cycles(10);
    output_checked = 1'b1;
    if (bit_reverse != 4'b0)
      write_register(REG_LANE_CTRL, {24'b0, bit_reverse, 4'hF});
    if (release_period != 2725)
      write_register(REG_RELEASE_PERIOD, release_period);
    if (pacing_beats != 2313)
      write_register(REG_PACING_BEATS, pacing_beats);
  endtask

  // capture edge of the PHY word that holds a bit of the line
  function automatic longint line_capture_ps(int lane, longint position);
    return source_origin_ps[lane] + (position / 64 + 1) * grid_period_ps[lane];
  endfunction

  function automatic longint payload_capture_ps(int lane, int codeword);
    return line_capture_ps(lane, longint'(lead_bits[lane]) + longint'(codeword) * FRAME_BITS + 10);
  endfunction

  function automatic longint header_capture_ps(int lane, int codeword);
    return line_capture_ps(lane, longint'(lead_bits[lane]) + longint'(codeword) * FRAME_BITS);
  endfunction

  function automatic real wrap_age(real age, real reference);
    real spacing;

    spacing = PAYLOAD_BITS / 80.0;
    while (age - reference > spacing)
      age -= 2.0 * spacing;
    while (reference - age > spacing)
      age += 2.0 * spacing;
    return age;
  endfunction

  // From a codeword's first payload bit at the PHY to the release point that finds its start about
  // 30 beats old. The first release is placed by it, and the offset is corrected when it is wrong.
  localparam int START_TO_RELEASE_CYCLES = 473;

  task automatic bring_up(bit [3:0] lanes, int first_codeword);
    logic [31:0] status;
    logic [31:0] deskew;
    real ages [4];
    real lowest;
    real highest;
    real shift_beats;
    longint start_ps;
    int shift_cycles;
    int reference_lane;
    int count;
    logic [31:0] clear_mask;

    release_offset = 100;
    start_ps = 0;
    count = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (lanes[lane]) begin
        start_ps += payload_capture_ps(lane, first_codeword);
        count++;
      end
    start_ps /= count;
    pulse_sysref_at(start_ps / CORE_PERIOD_PS + START_TO_RELEASE_CYCLES - release_offset - 3);

    for (int attempt = 0; attempt < 4; attempt++) begin
      wait_release_point();
      read_register(REG_LINK_STATUS, status);
      reference_lane = -1;
      lowest = 1.0e9;
      highest = -1.0e9;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!lanes[lane])
          continue;
        read_register(lane_register(lane, 3), deskew);
        ages[lane] = real'(deskew[6:0]);
        if (reference_lane < 0)
          reference_lane = lane;
        ages[lane] = wrap_age(ages[lane], ages[reference_lane]);
        if (ages[lane] < lowest)
          lowest = ages[lane];
        if (ages[lane] > highest)
          highest = ages[lane];
      end
      $display("%0t ps: release point with codeword ages %.0f to %.0f beats, running %b", $time, lowest, highest,
               status[7:4]);
      if ((status[7:4] & lanes) == lanes)
        break;
      if ((status[3:0] & lanes) != lanes)
        continue;
      shift_beats = (lowest + highest) / 2.0 - 30.0;
      shift_cycles = int'(shift_beats * release_period / pacing_beats);
      release_offset = ((release_offset - shift_cycles) % release_period + release_period) % release_period;
      $display("%0t ps: release offset moved to %0d", $time, release_offset);
      write_register(REG_RELEASE_OFFSET, release_offset);
    end
    if ((status[7:4] & lanes) != lanes)
      fail($sformatf("lanes %b were not released, status %h", lanes, status));
    clear_mask = EVENT_SYSREF_OFF_GRID;
    for (int lane = 0; lane < LANES; lane++)
      if (lanes[lane])
        clear_mask |= event_drift(lane) | event_overflow(lane) | event_underflow(lane) | event_lock_lost(lane) |
                      event_missing(lane);
    write_register(REG_EVENTS, clear_mask);
    write_register(REG_COMMAND, 32'h1);
    latency_locked = 1'b1;
  endtask

  // A line of scrambled zeros has no false headers, so a lane that hunts on it locks on the sixth
  // header after its reset, and its first codeword after lock is known.
  function automatic longint plan_relock(int lane, int first_after_lock);
    int header;

    header = first_after_lock - 5;
    if (header - 2 <= transmitted[lane] + 1)
      fail($sformatf("lane %0d cannot relock on codeword %0d, %0d already sent", lane, first_after_lock,
                     transmitted[lane]));
    zero_scrambled_first[lane] = header - 2;
    zero_scrambled_last[lane] = header + 4;
    return header_capture_ps(lane, header) - 100 * CORE_PERIOD_PS;
  endfunction

  function automatic bit relock_possible(int lane, int first_after_lock);
    return first_after_lock - 7 > transmitted[lane] + 1 &&
           header_capture_ps(lane, first_after_lock - 5) > $time + 300 * CORE_PERIOD_PS;
  endfunction

  task automatic release_rx_reset(int lane, longint release_ps, bit pulse_reset);
    if (pulse_reset) begin
      #(release_ps - $time - 20 * rx_period_ps[lane]);
      after_rx_edge(lane);
      rx_rst_n[lane] = 1'b0;
      repeat (19) @(posedge rx_clk[lane]);
    end
    else
      #(release_ps - $time);
    after_rx_edge(lane);
    rx_rst_n[lane] = 1'b1;
  endtask

  task automatic relock_at(int lane, int first_after_lock, bit pulse_reset);
    release_rx_reset(lane, plan_relock(lane, first_after_lock), pulse_reset);
  endtask

  // codeword that a running lane starts at the n-th release point from now
  function automatic int release_codeword(int lane, int later_points);
    longint first;
    longint released;

    first = sysref_cycle + release_offset + 3;
    released = (released_ps[lane] / CORE_PERIOD_PS - first) / release_period;
    return released_codeword[lane] + FRAMES_PER_PERIOD *
           (int'((next_release(core_cycle + 1) - first) / release_period - released) + later_points);
  endfunction

  task automatic check_events(logic [31:0] allowed, logic [31:0] required, string what);
    logic [31:0] events;

    read_register(REG_EVENTS, events);
    if ((events & ~allowed) != '0 || (events & required) != required)
      fail($sformatf("%s: EVENTS %h, allowed %h, required %h", what, events, allowed, required));
    write_register(REG_EVENTS, events);
  endtask

  task automatic check_counters(string what);
    logic [31:0] corrected;
    logic [31:0] failed;

    for (int lane = 0; lane < LANES; lane++) begin
      read_register(lane_register(lane, 0), corrected);
      read_register(lane_register(lane, 1), failed);
      $display("lane %0d: %0d symbols corrected, %0d codewords uncorrectable (sent %0d and %0d)", lane,
               corrected[23:0], failed[15:0], injected_symbols[lane], injected_failures[lane]);
      if (corrected[23:0] != injected_symbols[lane] || failed[15:0] != injected_failures[lane])
        fail($sformatf("%s: lane %0d counters differ from the errors sent", what, lane));
    end
  endtask

  task automatic start_errors(int most, int every);
    write_register(REG_COMMAND, 32'h1);
    for (int lane = 0; lane < LANES; lane++) begin
      injected_symbols[lane] = 0;
      injected_failures[lane] = 0;
    end
    max_correctable = most;
    uncorrectable_every = every;
    inject_errors = 1'b1;
  endtask

  task automatic stop_errors();
    inject_errors = 1'b0;
    min_correctable = 0;
    cancelling_errors = 1'b0;
    alternate_clean = 1'b0;
    wait_cycles(3 * 152 + 500);
  endtask

  task automatic run_codewords(int count);
    wait_cycles(count * 152);
  endtask

  task automatic expect_running(bit [3:0] lanes, string what);
    logic [31:0] status;

    read_register(REG_LINK_STATUS, status);
    if (status[7:4] != lanes)
      fail($sformatf("%s: running lanes %b, expected %b", what, status[7:4], lanes));
    for (int lane = 0; lane < LANES; lane++)
      if (lane_tracked[lane] != lanes[lane])
        fail($sformatf("%s: lane %0d is %0s at the output", what, lane, lane_tracked[lane] ? "present" : "absent"));
  endtask

  task automatic wait_until_running(int lane, int limit_cycles);
    longint deadline;

    deadline = core_cycle + limit_cycles;
    while (!lane_tracked[lane] && core_cycle < deadline)
      wait_cycles(20);
    if (!lane_tracked[lane])
      fail($sformatf("lane %0d did not return to the output", lane));
  endtask

  task automatic expect_return(int lane, int codeword);
    wait_until_running(lane, 2 * release_period);
    lane_may_drop[lane] = 1'b0;
    $display("%0t ps: lane %0d returned on codeword %0d", $time, lane, released_codeword[lane]);
    if (released_codeword[lane] != codeword)
      fail($sformatf("lane %0d returned on codeword %0d, expected %0d", lane, released_codeword[lane], codeword));
  endtask

  // lane 0's latest release, which falls on the same codeword of the period after every reset
  function automatic void report_latency();
    real cycles;

    if (release_latency64[0] == 0) begin
      fail("lane 0 was never released");
      return;
    end
    cycles = real'(release_latency64[0]) / 64.0 / CORE_PERIOD_PS;
    $display("PHY-to-output latency: %.2f core cycles at the release point", cycles);
    cycles = real'(max_latency64) / 64.0 / CORE_PERIOD_PS;
    $display("PHY-to-output latency over all lanes: %.2f core cycles at most", cycles);
    $display("FIGURE latency_cycles %0d", int'(cycles + 0.5));
  endfunction

  // The latency is printed to 0.01 core cycles, the bench's resolution, and may move by no more across a
  // reset or relock. Times are exact to the picosecond, and a changed release moves it by whole cycles.
  localparam real LATENCY_RESOLUTION_CYCLES = 0.01;

  longint latency_before64[LANES] = '{default: 0};

  // each lane's latency at its latest release point, kept before a reset or relock
  function automatic void keep_latency(bit [3:0] lanes);
    for (int lane = 0; lane < LANES; lane++)
      if (lanes[lane]) begin
        if (point_codeword[lane] < 0)
          fail($sformatf("lane %0d has no latency to keep", lane));
        latency_before64[lane] = point_latency64[lane];
      end
  endfunction

  // the first codeword at a release point from codeword first on, against the latency kept
  task automatic compare_latency(int lane, int first, string what);
    longint deadline;
    real kept;
    real measured;
    string where;

    deadline = core_cycle + 2 * release_period;
    while (point_codeword[lane] < first && core_cycle < deadline)
      @(posedge core_clk);
    if (point_codeword[lane] < first) begin
      fail($sformatf("lane %0d left no codeword from %0d on at a release point after the %s", lane, first, what));
      return;
    end
    kept = real'(latency_before64[lane]) / 64.0 / CORE_PERIOD_PS;
    measured = real'(point_latency64[lane]) / 64.0 / CORE_PERIOD_PS;
    where = $sformatf("lane %0d on codeword %0d, %.2f before", lane, point_codeword[lane], kept);
    $display("PHY-to-output latency: %.2f core cycles at the release point after the %s, %s", measured, what, where);
    if (measured - kept > LATENCY_RESOLUTION_CYCLES || kept - measured > LATENCY_RESOLUTION_CYCLES)
      fail($sformatf("lane %0d latency %.2f core cycles after the %s, %.2f before", lane, measured, what, kept));
  endtask

  // LANE_DESKEW keeps the start age of the last release point until the next one
  task automatic check_age_held(string what);
    logic [31:0] first[LANES];
    logic [31:0] later;

    wait_release_point();
    for (int lane = 0; lane < LANES; lane++)
      read_register(lane_register(lane, 3), first[lane]);
    wait_cycles(release_period / 2);
    for (int lane = 0; lane < LANES; lane++) begin
      read_register(lane_register(lane, 3), later);
      if (later[6:0] !== first[lane][6:0])
        fail($sformatf("%s: lane %0d start age moved from %0d to %0d between release points", what, lane,
                       first[lane][6:0], later[6:0]));
    end
  endtask

  // runs
  task automatic test_workload();

    configure_sources(LINE_RX_PERIOD_PS, 3);
    start_link(4'b0);
    bring_up(4'hF, 9);
    start_errors(8, 0);
    run_codewords(24);
    stop_errors();
    check_counters("workload");
    check_age_held("workload");
    check_events(32'h0, 32'h0, "workload");
    expect_running(4'hF, "workload");
    report_latency();
  endtask

  task automatic test_fullrate();
    real mean;
    int first;

    exact_ratio = 1'b0;
    release_period = 2457;
    pacing_beats = 2313;
    configure_sources(FULL_RATE_RX_PERIOD_PS, 3);
    start_link(4'b0);
    bring_up(4'hF, 9);
    start_errors(4, 0);
    first = frame_start_times.size();
    run_codewords(18);
    stop_errors();
    check_counters("fullrate");
    check_events(32'h0, 32'h0, "fullrate");
    expect_running(4'hF, "fullrate");
    if (frame_start_times.size() - first < 17)
      fail($sformatf("only %0d codewords at full rate", frame_start_times.size() - first));
    else begin
      mean = real'(frame_start_times[frame_start_times.size() - 1] - frame_start_times[first]) /
             real'(frame_start_times.size() - 1 - first) / CORE_PERIOD_PS;
      $display("%0d codewords, mean spacing %.2f core cycles", frame_start_times.size() - first, mean);
      $display("FIGURE decode_cycles %.2f", mean);
    end

    // an error-free codeword, then one with errors in the same groups
    start_errors(0, 0);
    alternate_clean = 1'b1;
    error_groups = {0, 1, 50, 100, 128, 135};
    run_codewords(12);
    stop_errors();
    check_counters("alternating errors");
    check_events(32'h0, 32'h0, "alternating errors");
    expect_running(4'hF, "alternating errors");
  endtask

  // Called in the time step of the pin's release, which lies between core_clk edges. The read is offered
  // there and held, and its handshake is counted in cfg_clk edges from the release.
  task automatic access_after_reset(string what, logic [31:0] lane_ctrl, int expected_edge);
    logic [31:0] data;
    logic [1:0] response;
    longint release_edge;
    int accepted;

    if ($time % CORE_PERIOD_PS == 0)
      fail($sformatf("the %s reset was released at a clock edge, so its handshake edge cannot be counted", what));
    release_edge = cfg_edges;
    axi_read(REG_LANE_CTRL, data, response, 1'b1);
    accepted = int'(accept_edge - release_edge);
    $display("%0t ps: first access after the %s reset accepted at cfg edge %0d", $time, what, accepted);
    if (accepted != expected_edge)
      fail($sformatf("read held from the %s reset's release accepted at cfg edge %0d, expected %0d", what,
                     accepted, expected_edge));
    if (response != 2'b00 || data !== lane_ctrl)
      fail($sformatf("LANE_CTRL reads %h (%b) after the %s reset, expected %h", data, response, what, lane_ctrl));
  endtask

  task automatic test_reset_core();
    int codeword;
    int header;
    longint release_ps;

    configure_sources(LINE_RX_PERIOD_PS, 3);
    start_link(4'b0);
    bring_up(4'hF, 9);
    run_codewords(4);
    keep_latency(4'hF);

    // every lane hunts on scrambled zeros after the reset and returns two release points later
    codeword = release_codeword(0, 1);
    header = codeword - 8;
    release_ps = header_capture_ps(0, header);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_may_drop[lane] = 1'b1;
      zero_scrambled_first[lane] = header - 2;
      zero_scrambled_last[lane] = header + 4;
      if (header_capture_ps(lane, header) < release_ps)
        release_ps = header_capture_ps(lane, header);
    end
    #(release_ps - 100 * CORE_PERIOD_PS - 20 * 2 * CORE_PERIOD_PS - $time);
    @(posedge cfg_clk);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (20) @(posedge cfg_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    access_after_reset("core", 32'h0000_000F, 7);
    if (out_valid !== 1'b0 || out_data !== '0 || out_frame_start !== 1'b0)
      fail("the output is not idle after the core reset");
    expect_register(REG_EVENTS, 32'hFFFF_FFFF, 32'h0, "after the core reset");
    expect_register(REG_LINK_STATUS, 32'h0001_00F0, 32'h0, "after the core reset");
    for (int lane = 0; lane < LANES; lane++)
      expect_register(lane_register(lane, 2), 32'hFFFF, 32'h0, "after the core reset");
    if (release_offset != 100)
      write_register(REG_RELEASE_OFFSET, release_offset);

    pulse_sysref();
    for (int lane = 0; lane < LANES; lane++)
      expect_return(lane, codeword);
    for (int lane = 0; lane < LANES; lane++)
      compare_latency(lane, codeword, "core reset");
    run_codewords(8);
    check_events(32'h0, 32'h0, "after the core reset");
    expect_running(4'hF, "after the core reset");

    short_core_resets();
    report_latency();
  endtask

  // A core reset pulse of 300 ps near the end of lane 0's search of a codeword. Each lane then locks
  // on scrambled zeros, and its first codeword after lock carries errors that must be corrected and
  // counted. The search ends about 429 cycles after the codeword's first payload bit is captured.
  task automatic short_core_reset(int target, int search_end);
    int header;
    longint position;
    real first_bit_ps;
    longint pulse_cycle;
    longint done_ps;

    header = target + 3;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_may_drop[lane] = 1'b1;
      zero_scrambled_first[lane] = header - 2;
      zero_scrambled_last[lane] = header + 4;
      lone_error_codeword[lane] = header + 5;
      if (header - 2 <= transmitted[lane] + 1)
        fail($sformatf("lane %0d has sent codeword %0d already", lane, header - 2));
    end
    max_correctable = 5;

    position = longint'(lead_bits[0]) + longint'(target) * FRAME_BITS + 10;
    first_bit_ps = real'(line_capture_ps(0, position)) - real'(63 - position % 64) * grid_period_ps[0] / 64.0;
    pulse_cycle = longint'(first_bit_ps / CORE_PERIOD_PS) + search_end;
    while (core_cycle < pulse_cycle)
      @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    #300;
    core_rst_n = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      injected_symbols[lane] = 0;
      injected_failures[lane] = 0;
    end
    $display("%0t ps: core reset pulse %0d cycles after the first payload bit of codeword %0d", $time,
             search_end, target);

    done_ps = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (payload_capture_ps(lane, header + 6) > done_ps)
        done_ps = payload_capture_ps(lane, header + 6);
    #(done_ps + 600 * CORE_PERIOD_PS - $time);
    check_counters("short core reset");
    expect_register(REG_LINK_STATUS, 32'hF, 32'hF, "after the short core reset");
    for (int lane = 0; lane < LANES; lane++)
      lone_error_codeword[lane] = -1;
  endtask

  // The pulse lands one cycle later in each period, so that one of them meets the last stages of the
  // search whatever the phase of the lane.
  task automatic short_core_resets();
    int target;

    target = transmitted[0] + 3;
    for (int attempt = 0; attempt < 3; attempt++)
      short_core_reset(target + attempt * FRAMES_PER_PERIOD, 428 + attempt);

    pulse_sysref();
    for (int lane = 0; lane < LANES; lane++) begin
      wait_until_running(lane, 2 * release_period);
      lane_may_drop[lane] = 1'b0;
    end

    // against the latency before the first core reset, from the first codeword after the last lock
    for (int lane = 0; lane < LANES; lane++)
      compare_latency(lane, target + 2 * FRAMES_PER_PERIOD + 8, "short core resets");
    run_codewords(4);
    check_events(event_lock_lost(0) | event_lock_lost(1) | event_lock_lost(2) | event_lock_lost(3), 32'h0,
                 "after the short core resets");
    expect_running(4'hF, "after the short core resets");
  endtask

  task automatic test_reset_cfg();
    int codeword;

    bit_reverse = 4'b0100;
    configure_sources(LINE_RX_PERIOD_PS, 3);
    start_link(4'b0);
    bring_up(4'hF, 9);
    run_codewords(4);
    keep_latency(4'hF);

    @(posedge cfg_clk);
    @(negedge core_clk);
    cfg_rst_n = 1'b0;
    repeat (10) @(posedge cfg_clk);
    @(negedge core_clk);
    cfg_rst_n = 1'b1;
    codeword = release_codeword(0, 0);
    access_after_reset("cfg", {24'b0, bit_reverse, 4'hF}, 7);
    expect_register(REG_RELEASE_OFFSET, 32'hFFFF, release_offset, "after the cfg reset");
    run_codewords(12);

    // the codeword at the next release point, then two more compared with the period before the reset
    for (int lane = 0; lane < LANES; lane++)
      compare_latency(lane, codeword, "cfg reset");
    run_codewords(2);
    check_events(32'h0, 32'h0, "after the cfg reset");
    expect_running(4'hF, "after the cfg reset");
    report_latency();
  endtask

  // two lanes are reset in each period, one after the other, and return at the next release point
  task automatic test_reset_rx();
    logic [31:0] slips;
    longint release_times [4];
    int codeword;

    configure_sources(LINE_RX_PERIOD_PS, 3);
    start_link(4'b0);
    bring_up(4'hF, 9);

    for (int pair = 0; pair < 2; pair++) begin
      codeword = release_codeword(0, 0);
      if (!relock_possible(2 * pair, codeword - 4))
        codeword += FRAMES_PER_PERIOD;
      for (int lane = 2 * pair; lane < 2 * pair + 2; lane++)
        release_times[lane] = plan_relock(lane, codeword - 4 + lane % 2);
      keep_latency(4'b0011 << 2 * pair);

      // An rx reset leaves the AXI slave open, so the read is taken at the cfg edge after the one that
      // first sees it.
      for (int lane = 2 * pair; lane < 2 * pair + 2; lane++) begin
        lane_may_drop[lane] = 1'b1;
        release_rx_reset(lane, release_times[lane], 1'b1);
        access_after_reset($sformatf("rx lane %0d", lane), 32'h0000_000F, 2);
      end
      for (int lane = 2 * pair; lane < 2 * pair + 2; lane++)
        expect_return(lane, codeword);
      for (int lane = 2 * pair; lane < 2 * pair + 2; lane++)
        compare_latency(lane, codeword, "rx reset");
      run_codewords(2);
      check_events(event_lock_lost(2 * pair) | event_lock_lost(2 * pair + 1),
                   event_lock_lost(2 * pair) | event_lock_lost(2 * pair + 1), "rx resets");
      for (int lane = 2 * pair; lane < 2 * pair + 2; lane++) begin
        read_register(lane_register(lane, 2), slips);
        if (slips[15:0] != 16'h0100)
          fail($sformatf("lane %0d slips and lock losses %h after its rx reset", lane, slips[15:0]));
      end
      expect_running(4'hF, "after the rx resets");
    end

    header_offsets();
    report_latency();
  endtask

  // The search must lock on the sixth header after a reset wherever the header falls in the 40-bit
  // group. The group grid moves by 24 bits with each PHY word and the header by 10 bits with each
  // frame, so relocks released on five successive rx_clk edges, each on headers in four successive
  // frame positions, put the header at all twenty offsets of one bit parity. The gearbox takes whole
  // words, so the parity is that of the header's bit in its PHY word. The line slips by one bit before
  // relock SLIP_FIRST and back before relock SLIP_LAST + 1, so every lane relocks twenty times at
  // each parity whatever its line offset.
  localparam int OFFSET_RELOCKS = 40;
  localparam int OFFSET_SPACING = 7;
  localparam int SLIP_FIRST = 10;
  localparam int SLIP_LAST = 29;

  int parity_relocks[LANES][2];

  // The slip falls at the end of the codeword, which must be scrambled zeros. Header offset relocks
  // slip the line of a lane in reset before it hunts again, and line slips that of a locked lane.
  function automatic void slip_line(int lane, int codeword, int bits);
    if (transmitted[lane] > codeword)
      fail($sformatf("lane %0d cannot slip the line after codeword %0d, %0d already sent", lane, codeword,
                     transmitted[lane]));
    line_slip_codeword[lane] = codeword;
    line_slip_bits[lane] = bits;
  endfunction

  // The line stays scrambled zeros, which hold no false header, and the first codeword after each
  // lock carries five errors. A lane that locks one header late never decodes it, so its count of
  // corrected symbols falls short.
  task automatic relock_offsets(int lane, int first_header);
    int header;
    int slip;
    longint position;
    longint release_ps;

    slip = 0;
    for (int relock = 0; relock < OFFSET_RELOCKS; relock++) begin
      header = first_header + relock * OFFSET_SPACING;
      while (transmitted[lane] <= lone_error_codeword[lane])
        @(posedge rx_clk[lane]);
      if (relock == SLIP_FIRST || relock == SLIP_LAST + 1) begin
        slip = relock == SLIP_FIRST ? 1 : 0;
        slip_line(lane, header - 1, relock == SLIP_FIRST ? 1 : -1);
      end
      lone_error_codeword[lane] = header + 5;
      position = longint'(lead_bits[lane]) + longint'(header) * FRAME_BITS + slip;
      parity_relocks[lane][position % 2]++;
      release_ps = line_capture_ps(lane, position) - 100 * CORE_PERIOD_PS + (relock % 5) * grid_period_ps[lane];
      if (release_ps - 20 * rx_period_ps[lane] < $time + rx_period_ps[lane])
        fail($sformatf("lane %0d relock %0d on header %0d comes too late", lane, relock, header));
      release_rx_reset(lane, release_ps, 1'b1);
    end
  endtask

  task automatic header_offsets();
    logic [31:0] slips;
    logic [31:0] lost;
    logic [31:0] missing;
    int first_header;
    int last_header;

    write_register(REG_COMMAND, 32'h1);
    first_header = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      injected_symbols[lane] = 0;
      injected_failures[lane] = 0;
      if (transmitted[lane] + 5 > first_header)
        first_header = transmitted[lane] + 5;
    end
    last_header = first_header + (OFFSET_RELOCKS - 1) * OFFSET_SPACING;
    max_correctable = 5;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_may_drop[lane] = 1'b1;
      zero_scrambled_first[lane] = first_header - 2;
      zero_scrambled_last[lane] = last_header + 4;
    end
    keep_latency(4'hF);

    fork
      relock_offsets(0, first_header);
      relock_offsets(1, first_header);
      relock_offsets(2, first_header);
      relock_offsets(3, first_header);
    join

    for (int lane = 0; lane < LANES; lane++) begin
      $display("lane %0d relocked %0d times at even and %0d at odd header bit offsets", lane,
               parity_relocks[lane][0], parity_relocks[lane][1]);
      if (parity_relocks[lane][0] != OFFSET_RELOCKS / 2 || parity_relocks[lane][1] != OFFSET_RELOCKS / 2)
        fail($sformatf("header offset relocks: lane %0d relocked %0d times at even and %0d at odd offsets", lane,
                       parity_relocks[lane][0], parity_relocks[lane][1]));
    end
    for (int lane = 0; lane < LANES; lane++)
      compare_latency(lane, last_header + 7, "header offset relocks");
    for (int lane = 0; lane < LANES; lane++) begin
      lane_may_drop[lane] = 1'b0;
      lone_error_codeword[lane] = -1;
    end
    check_counters("header offset relocks");
    // a lane that is still hunting at a release point is missing there
    lost = '0;
    missing = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lost |= event_lock_lost(lane);
      missing |= event_missing(lane);
    end
    check_events(lost | missing, lost, "header offset relocks");
    for (int lane = 0; lane < LANES; lane++) begin
      read_register(lane_register(lane, 2), slips);
      if (slips[15:0] != 16'(OFFSET_RELOCKS << 8))
        fail($sformatf("lane %0d slips and lock losses %h after the header offset relocks", lane, slips[15:0]));
    end
    expect_running(4'hF, "after the header offset relocks");
  endtask

  task automatic test_drift();
    logic [31:0] deskew;
    logic [31:0] slips;
    real drift_beats;
    int lane;

    lane = 1;
    configure_sources(LINE_RX_PERIOD_PS, 3);
    start_link(4'b0);
    bring_up(4'hF, 9);
    keep_latency(4'b0010);

    // faster by enough to move the codeword start out of the window within one period
    read_register(lane_register(lane, 3), deskew);
    drift_beats = 96.0 - real'(deskew[6:0]);
    lane_may_drop[lane] = 1'b1;
    rx_period_ps[lane] = int'(LINE_RX_PERIOD_PS / (1.0 + drift_beats / pacing_beats));
    $display("%0t ps: lane %0d rx period %0d ps", $time, lane, rx_period_ps[lane]);
    wait_release_point();
    check_events(event_drift(lane), event_drift(lane), "frequency offset");
    if (lane_tracked[lane])
      fail("the drifting lane is still at the output");

    // above gearbox saturation the FIFO slips, then the clock falls back onto its grid
    rx_period_ps[lane] = 1300;
    wait_cycles(300);
    rx_period_ps[lane] = LINE_RX_PERIOD_PS;
    catch_up[lane] = 1'b1;
    wait (!catch_up[lane]);
    read_register(lane_register(lane, 2), slips);
    $display("%0t ps: lane %0d counted %0d slips and %0d lock losses", $time, lane, slips[7:0], slips[15:8]);
    if (slips[7:0] == 8'd0 || slips[15:8] == 8'd0)
      fail("no slip or lock loss above saturation");
    check_events(event_lock_lost(lane), event_lock_lost(lane), "saturation");

    // the lane hunts on random data and returns at its former latency
    wait_until_running(lane, 3 * release_period);
    lane_may_drop[lane] = 1'b0;
    $display("%0t ps: lane %0d returned on codeword %0d", $time, lane, released_codeword[lane]);
    compare_latency(lane, released_codeword[lane], "relock");
    run_codewords(4);
    check_events(32'h0, 32'h0, "after the drift");
    expect_running(4'hF, "after the drift");
    report_latency();
  endtask

  task automatic test_errors();
    configure_sources(LINE_RX_PERIOD_PS, 3);
    start_link(4'b0);
    bring_up(4'hF, 9);
    start_errors(CORRECTABLE, 4);
    run_codewords(16);
    stop_errors();
    check_counters("errors");

    // values that cancel in the first syndrome
    start_errors(CORRECTABLE, 0);
    min_correctable = 2;
    cancelling_errors = 1'b1;
    run_codewords(8);
    stop_errors();
    check_counters("cancelling errors");

    // every codeword at the limit, until the corrected count passes 4,095
    start_errors(CORRECTABLE, 0);
    min_correctable = CORRECTABLE;
    run_codewords(280);
    stop_errors();
    check_counters("fifteen errors");
    check_events(32'h0, 32'h0, "errors");

    // three bad headers in a row keep lock
    bad_header_first[0] = transmitted[0] + 2;
    bad_header_last[0] = transmitted[0] + 4;
    run_codewords(6);
    check_events(32'h0, 32'h0, "three bad headers");
    expect_running(4'hF, "three bad headers");

    bad_header_runs();
    line_slips();
    report_latency();
  endtask

  // the headers of count codewords from first on leave the lane's PHY with their first bit inverted
  function automatic void corrupt_headers(int lane, int first, int count);
    if (first <= transmitted[lane])
      fail($sformatf("lane %0d cannot corrupt the header of codeword %0d, %0d already sent", lane, first,
                     transmitted[lane]));
    bad_header_first[lane] = first;
    bad_header_last[lane] = first + count - 1;
  endfunction

  // Half a frame after the latest lane's PHY has taken the header of the codeword, every lane has
  // checked that header and none has reached the next one.
  task automatic wait_between_headers(int codeword);
    longint middle;
    longint latest;

    latest = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      middle = line_capture_ps(lane, longint'(lead_bits[lane]) + (2 * longint'(codeword) + 1) * FRAME_BITS / 2);
      if (middle > latest)
        latest = middle;
    end
    #(latest - $time);
  endtask

  // Seven bad headers in a row keep lock on every lane, and eight drop it. The line is scrambled zeros
  // after the eighth, so each lane locks again on the sixth header after it, and its first codeword
  // after lock is the one that plan_relock gives.
  task automatic bad_header_runs();
    int first;
    int codeword;
    int latest_sent;

    first = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (transmitted[lane] + 2 > first)
        first = transmitted[lane] + 2;
    for (int lane = 0; lane < LANES; lane++)
      corrupt_headers(lane, first, 7);
    run_codewords(10);
    check_events(32'h0, 32'h0, "seven bad headers");
    expect_running(4'hF, "seven bad headers");
    for (int lane = 0; lane < LANES; lane++)
      expect_register(lane_register(lane, 2), 32'hFFFF, 32'h0, "seven bad headers");

    // eight bad headers from seventeen codewords before a release point, so that each lane locks again
    // four codewords before it, as after an rx reset
    latest_sent = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (transmitted[lane] > latest_sent)
        latest_sent = transmitted[lane];
    codeword = release_codeword(0, 0);
    while (codeword - 17 <= latest_sent + 1)
      codeword += FRAMES_PER_PERIOD;
    first = codeword - 17;
    keep_latency(4'hF);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_may_drop[lane] = 1'b1;
      corrupt_headers(lane, first, 8);
      void'(plan_relock(lane, codeword - 4));
    end

    wait_between_headers(first + 6);
    expect_register(REG_LINK_STATUS, 32'hFFF, 32'h0FF, "seventh bad header");
    for (int lane = 0; lane < LANES; lane++)
      expect_register(lane_register(lane, 2), 32'hFFFF, 32'h0, "seventh bad header");
    wait_between_headers(first + 7);
    expect_register(REG_LINK_STATUS, 32'hFFF, 32'hF00, "eighth bad header");
    for (int lane = 0; lane < LANES; lane++)
      expect_register(lane_register(lane, 2), 32'hFFFF, 32'h0100, "eighth bad header");
    check_events(32'h0000_F000, 32'h0000_F000, "eighth bad header");

    for (int lane = 0; lane < LANES; lane++)
      expect_return(lane, codeword);
    for (int lane = 0; lane < LANES; lane++)
      compare_latency(lane, codeword, "eight bad headers");
    run_codewords(2);
    check_counters("eight bad headers");
    check_events(32'h0, 32'h0, "relock after eight bad headers");
    for (int lane = 0; lane < LANES; lane++)
      expect_register(lane_register(lane, 2), 32'hFFFF, 32'h0100, "relock after eight bad headers");
    expect_running(4'hF, "relock after eight bad headers");
  endtask

  // A one-bit slip of the line moves every later header one bit on. The lane misses eight headers at
  // the old position, takes the header at the next position of the eighth miss's group as its
  // candidate, and locks on the fifth header after it. Three such slips, each after the relock from
  // the one before and one header matched since, meet the old position at both bit parities. A last
  // slip takes the three bits out again, which puts the header before the old position. The hunt then
  // finds it one frame later, and the lane returns at its former latency.
  //
  // The line is scrambled zeros from the first slip to the last hunt, which holds no false header.
  // A codeword read one bit early is then still zeros, while one read three bits late ends in three
  // ones of the next header, a symbol error that is corrected. The codeword that loses the three bits
  // and the seven after it, up to the eighth missed header, are read so.
  localparam int LINE_SLIPS = 4;
  localparam int SLIP_SPACING = 14;
  localparam int READ_LATE_CODEWORDS = 8;

  int slip_bits[LINE_SLIPS] = '{1, 1, 1, -3};

  // lock lost and regained after a slip that moves the headers from codeword first on
  task automatic expect_slip_relock(int slip, int first);
    string what;
    int candidate;
    logic [31:0] locked_status;

    what = $sformatf("line slip %0d of %0d bits", slip + 1, slip_bits[slip]);
    locked_status = slip == 0 ? 32'h0FF : 32'hF0F;
    wait_between_headers(first + 6);
    expect_register(REG_LINK_STATUS, 32'hFFF, locked_status, {what, ", seventh missed header"});
    for (int lane = 0; lane < LANES; lane++)
      expect_register(lane_register(lane, 2), 32'hFFFF, 32'(slip << 8), {what, ", seventh missed header"});

    wait_between_headers(first + 7);
    expect_register(REG_LINK_STATUS, 32'hFFF, 32'hF00, {what, ", eighth missed header"});
    for (int lane = 0; lane < LANES; lane++)
      expect_register(lane_register(lane, 2), 32'hFFFF, 32'((slip + 1) << 8), {what, ", eighth missed header"});
    check_events(32'h000F_F000, 32'h0000_F000, {what, ", eighth missed header"});

    // the header at a later position is taken in the group of the loss, one at an earlier one a frame on
    candidate = slip_bits[slip] > 0 ? first + 7 : first + 8;
    wait_between_headers(candidate + 4);
    expect_register(REG_LINK_STATUS, 32'hFFF, 32'hF00, {what, ", fourth check"});
    wait_between_headers(candidate + 5);
    expect_register(REG_LINK_STATUS, 32'hFFF, 32'hF0F, {what, ", fifth check"});
  endtask

  // No lane is released between the first loss and its return. The release points meet the lanes
  // at the first loss, while they check the candidate of slip two, and on the first codeword after
  // relock three, where a lane is missing. The last relock comes three codewords before the release
  // point of the return, as after an rx reset.
  task automatic line_slips();
    int codeword;
    int first;
    int latest_sent;
    int header;

    latest_sent = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (transmitted[lane] > latest_sent)
        latest_sent = transmitted[lane];
    codeword = release_codeword(0, 0);
    first = codeword - 3 - 13 - (LINE_SLIPS - 1) * SLIP_SPACING;
    while (first - 1 <= latest_sent + 1) begin
      codeword += FRAMES_PER_PERIOD;
      first += FRAMES_PER_PERIOD;
    end

    write_register(REG_COMMAND, 32'h1);
    for (int lane = 0; lane < LANES; lane++) begin
      injected_symbols[lane] = 0;
      injected_failures[lane] = 0;
      lane_may_drop[lane] = 1'b1;
      zero_scrambled_first[lane] = first - 1;
      zero_scrambled_last[lane] = first + (LINE_SLIPS - 1) * SLIP_SPACING + 7;
      slip_line(lane, first - 1, slip_bits[0]);
    end

    for (int slip = 0; slip < LINE_SLIPS; slip++) begin
      header = first + slip * SLIP_SPACING;
      expect_slip_relock(slip, header);
      if (slip_bits[slip] < 0)
        for (int lane = 0; lane < LANES; lane++)
          injected_symbols[lane] += READ_LATE_CODEWORDS;
      if (slip + 1 < LINE_SLIPS)
        for (int lane = 0; lane < LANES; lane++)
          slip_line(lane, header + SLIP_SPACING - 1, slip_bits[slip + 1]);
    end

    for (int lane = 0; lane < LANES; lane++)
      expect_return(lane, codeword);
    run_codewords(2);
    check_counters("line slips");
    check_events(32'h0, 32'h0, "relock after the line slips");
    for (int lane = 0; lane < LANES; lane++)
      expect_register(lane_register(lane, 2), 32'hFFFF, 32'(LINE_SLIPS << 8), "relock after the line slips");
    expect_running(4'hF, "relock after the line slips");
  endtask

  task automatic test_bitrev();
    bit_reverse = 4'b0010;

    // four grid periods, so the period register is used above 8,191
    release_period = 4 * 2725;
    pacing_beats = 4 * 2313;
    configure_sources(LINE_RX_PERIOD_PS, 3);
    start_link(4'b0);
    bring_up(4'hF, 9);
    start_errors(4, 0);
    wait_release_point();
    run_codewords(2);
    stop_errors();
    check_counters("bitrev");
    check_events(32'h0, 32'h0, "bitrev");
    expect_running(4'hF, "bitrev");
  endtask

  task automatic test_missing();
    logic [31:0] status;
    int codeword;

    configure_sources(LINE_RX_PERIOD_PS, 3);
    lane_may_drop[2] = 1'b1;
    start_link(4'b0100);
    bring_up(4'b1011, 9);
    read_register(REG_LINK_STATUS, status);
    if (status[11:8] != 4'b0100 || status[6] != 1'b0)
      fail($sformatf("LINK_STATUS %h with lane 2 absent", status));
    check_events(event_missing(2), event_missing(2), "lane 2 absent");
    if (lane_tracked[2])
      fail("the absent lane is at the output");

    codeword = release_codeword(0, 0);
    if (!relock_possible(2, codeword - 4))
      codeword += FRAMES_PER_PERIOD;
    relock_at(2, codeword - 4, 1'b0);
    expect_return(2, codeword);
    run_codewords(4);
    check_events(32'h0, 32'h0, "lane 2 joined");
    expect_running(4'hF, "lane 2 joined");
  endtask

  // the master takes a response four cfg cycles after it is offered
  task automatic held_response(bit write);
    logic [31:0] data;
    logic [1:0] response;

    @(posedge cfg_clk);
    #1;
    offer_access(write, 1444);
    complete_access(write, 4, data, response);
    if (response != 2'b00 || (!write && data[15:0] != 16'd2725))
      fail($sformatf("held %s gave %0d with %b", write ? "write" : "read", data[15:0], response));
    if (write)
      expect_register(REG_RELEASE_OFFSET, 32'hFFFF, 1444, "held write");
  endtask

  // Called 1 ps after a rising cfg_clk edge, cfg_rst_n falls at once, or 1 ps after the falling edge
  // when late is set, and rises again low_ps later. A master that shares the reset drops its valids
  // with the pin.
  localparam int CFG_PULSES_PS [4] = '{300, 300, 3000, 23000};

  task automatic cfg_reset_pulse(bit late, int low_ps, output bit answer_waiting);
    if (late) begin
      @(negedge cfg_clk);
      #1;
    end
    answer_waiting = axi_bvalid === 1'b1 || axi_rvalid === 1'b1;
    cfg_rst_n = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    #(low_ps);
    while ($time % CORE_PERIOD_PS == 0)
      #1;
    cfg_rst_n = 1'b1;
  endtask

  // responses offered from the given edge after the pin's fall until the slave has been open for two
  // cfg cycles
  task automatic count_responses(int first_edge, output int offered);
    longint fall_edge;

    wait (!cfg_rst_n);
    fall_edge = cfg_edges;
    offered = 0;
    while (cfg_edges - fall_edge < first_edge || !cfg_rst_n || cfg_edges - cfg_rise_edge < 8) begin
      @(posedge cfg_clk);
      #1;
      if (cfg_edges - fall_edge >= first_edge && (axi_bvalid === 1'b1 || axi_rvalid === 1'b1))
        offered++;
    end
  endtask

  // A cfg reset beside an access, with the pin's fall 1 ps after the edge at which the readies rise, or
  // with a response waiting when answered is set.
  // The master of an access that is not answered shares the reset and drops its valids with the pin
  // before the handshake edge, so the access must leave no trace.
  // The master of a waiting response is not in reset. It raises the response's ready just after the
  // edge at which the cfg logic enters reset, the second after the fall, so the response must be gone
  // by then and stay away. The value of an answered write is kept.
  task automatic access_at_cfg_reset(bit write, bit answered, bit late, int low_ps);
    string what;
    logic [31:0] data;
    logic [31:0] kept;
    int waited;
    int offered;
    bit answer_waiting;

    what = $sformatf("%s %s at a %0d ps cfg reset (%s)", write ? "write" : "read",
                     answered ? "response" : "abandoned", low_ps, late ? "late" : "early");
    kept = answered && write ? 32'h0000_0500 : 32'h0000_0300;
    if (!answered)
      write_register(REG_RELEASE_PERIOD, 32'h0000_0300);
    @(negedge cfg_clk);
    offer_access(write, answered ? 32'h0000_0500 : 32'h0000_0400, REG_RELEASE_PERIOD);
    waited = 1;
    if (answered) begin
      wait_channel(write ? 0 : 2, waited);
      @(negedge cfg_clk);
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
      wait_channel(write ? 1 : 3, waited);
    end
    @(posedge cfg_clk);
    #1;
    if (!channel_ready(write ? 0 : 2) && !answered)
      fail($sformatf("%s: the idle slave raised no ready", what));
    if (waited >= 2000)
      fail($sformatf("%s: no response came", what));

    fork
      cfg_reset_pulse(late, low_ps, answer_waiting);
      count_responses(answered ? 2 : 0, offered);
      if (answered) begin
        wait (!cfg_rst_n);
        repeat (2) @(posedge cfg_clk);
        #1;
        axi_bready = write;
        axi_rready = !write;
      end
    join
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    if (answered && !answer_waiting)
      fail($sformatf("%s: the response was withdrawn before the reset", what));
    if (offered != 0)
      fail($sformatf("%s: a response was offered at %0d cfg edges %s", what, offered,
                     answered ? "from the slave's entry into reset" : "after the fall"));
    read_register(REG_RELEASE_PERIOD, data);
    if (write && data !== kept)
      fail($sformatf("%s: RELEASE_PERIOD reads %h, expected %h", what, data, kept));
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0] response;
    logic [1:0] read_response;
    logic [31:0] events;
    int cleared;
    int kept;

    configure_sources(LINE_RX_PERIOD_PS, 0);
    start_link(4'hF);

    // reset values
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    axi_write(REG_ID, 32'h0, 4'hF, response);
    if (response != 2'b00)
      fail($sformatf("write to ID answered %b", response));
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    expect_register(REG_LANE_CTRL, 32'hFFFF_FFFF, 32'h0000_000F, "reset value");
    expect_register(REG_RELEASE_PERIOD, 32'hFFFF_FFFF, 2725, "reset value");
    expect_register(REG_RELEASE_OFFSET, 32'hFFFF_FFFF, 100, "reset value");
    expect_register(REG_PACING_BEATS, 32'hFFFF_FFFF, 2313, "reset value");
    expect_register(REG_COMMAND, 32'hFFFF_FFFF, 0, "reset value");
    expect_register(REG_EVENTS, 32'hFFFF_FFFF, 0, "reset value");

    // unmapped addresses
    axi_read(8'h80, data, response);
    if (response != 2'b10 || data != '0)
      fail($sformatf("unmapped read gave %h with %b", data, response));
    axi_write(8'hFC, 32'h1234_5678, 4'hF, response);
    if (response != 2'b10)
      fail($sformatf("unmapped write answered %b", response));

    // an address without its data is not taken
    @(negedge cfg_clk);
    axi_awaddr = REG_PACING_BEATS;
    axi_awvalid = 1'b1;
    repeat (8) begin
      #1;
      if (axi_awready === 1'b1 || axi_wready === 1'b1)
        fail("a write address was taken without its data");
      @(negedge cfg_clk);
    end
    axi_awvalid = 1'b0;

    // byte strobes
    write_register(REG_RELEASE_OFFSET, 32'h0000_1234);
    axi_write(REG_RELEASE_OFFSET, 32'hFFFF_56AB, 4'b0001, response);
    expect_register(REG_RELEASE_OFFSET, 32'h0000_FFFF, 32'h0000_12AB, "low byte strobe");
    axi_write(REG_RELEASE_OFFSET, 32'hFFFF_0700, 4'b0010, response);
    expect_register(REG_RELEASE_OFFSET, 32'h0000_FFFF, 32'h0000_07AB, "high byte strobe");
    axi_write(REG_RELEASE_OFFSET, 32'h0000_0000, 4'b0000, response);
    expect_register(REG_RELEASE_OFFSET, 32'h0000_FFFF, 32'h0000_07AB, "no strobe");

    // write then read
    write_register(REG_PACING_BEATS, 1000);
    expect_register(REG_PACING_BEATS, 32'h0000_FFFF, 1000, "read after write");

    // back-to-back writes to one address
    axi_write_pair(REG_PACING_BEATS, 1111, 1222);
    expect_register(REG_PACING_BEATS, 32'h0000_FFFF, 1222, "back-to-back writes");

    // read and write offered in the same cycle: the write goes first
    fork
      axi_write(REG_PACING_BEATS, 1333, 4'hF, response);
      axi_read(REG_PACING_BEATS, read_data, read_response);
    join
    if (read_data[15:0] != 16'd1333)
      fail($sformatf("read beside a write returned %0d", read_data[15:0]));
    write_register(REG_PACING_BEATS, 2313);

    // responses wait for a late bready and rready
    held_response(1'b1);
    held_response(1'b0);

    // cfg resets between the readies and the handshake, and beside a waiting response
    for (int trial = 0; trial < 4; trial++)
      for (int kind = 0; kind < 4; kind++)
        access_at_cfg_reset(!kind[0], kind[1], trial[0], CFG_PULSES_PS[trial]);
    write_register(REG_RELEASE_PERIOD, 2725);

    // commands act once and read as zero
    write_register(REG_COMMAND, 32'h3);
    expect_register(REG_COMMAND, 32'hFFFF_FFFF, 0, "COMMAND");

    // short period with every lane absent: a missing event at every release point
    release_period = 256;
    release_offset = 100;
    write_register(REG_RELEASE_PERIOD, 100);
    expect_register(REG_RELEASE_PERIOD, 32'h0000_FFFF, 100, "short period");
    write_register(REG_RELEASE_OFFSET, release_offset);
    pulse_sysref();
    wait_release_point();
    expect_register(REG_LINK_STATUS, 32'h0001_0F00, 32'h0001_0F00, "all lanes absent");
    read_register(REG_EVENTS, events);
    if (events[19:16] != 4'hF)
      fail($sformatf("EVENTS %h with every lane absent", events));

    // clearing one bit leaves the others
    write_register(REG_EVENTS, event_missing(3));
    read_register(REG_EVENTS, events);
    if (events[18:16] != 3'b111)
      fail($sformatf("clearing one event cleared others: %h", events));

    // A clear swept across the next event. Read at once, the bit shows whether the event came after
    // the clear, so the sweep must see both outcomes and never lose lane 1's bit.
    cleared = 0;
    kept = 0;
    for (int step = 0; step < 24; step++) begin
      wait_release_point();
      wait_cycles(release_period - 40 - 30 + 2 * step);
      write_register(REG_EVENTS, event_missing(0));
      read_register(REG_EVENTS, events);
      if (events[16])
        kept++;
      else
        cleared++;
      if (events[17] != 1'b1)
        fail($sformatf("EVENTS %h lost lane 1 while lane 0 was cleared", events));
    end
    $display("event sweep: %0d kept, %0d cleared", kept, cleared);
    if (kept == 0 || cleared == 0)
      fail("the clear sweep did not cross the event");

    // SYSREF off the grid
    wait_cycles(37);
    @(posedge core_clk);
    set_sysref(1'b1);
    wait_cycles(4);
    set_sysref(1'b0);
    wait_cycles(20);
    read_register(REG_EVENTS, events);
    if (!events[20])
      fail("a SYSREF off the grid was not reported");

    // core resets in both cfg_clk phases, with an access offered at each cfg edge after the release
    for (int phase = 0; phase < 2; phase++)
      for (int offer = 1; offer <= 8; offer++) begin
        access_after_core_reset(phase[0], offer, 1'b1);
        access_after_core_reset(phase[0], offer, 1'b0);
      end

    // an access taken in the last cfg cycles before a core reset
    for (int shift = -3; shift <= 1; shift++) begin
      access_before_core_reset(shift, 1'b1);
      access_before_core_reset(shift, 1'b0);
    end
  endtask

  // core_rst_n pulses with an AXI access beside them, edges counted in core cycles from the pin
  longint fall_cycle = 0;
  longint rise_cycle = 0;
  longint handshake_cycle = 0;

  task automatic offer_access(bit write, logic [31:0] data, logic [7:0] write_address = REG_RELEASE_OFFSET);
    if (write) begin
      axi_awaddr = write_address;
      axi_wdata = data;
      axi_wstrb = 4'hF;
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
    end
    else begin
      axi_araddr = REG_RELEASE_PERIOD;
      axi_arvalid = 1'b1;
    end
  endtask

  // called just after a cfg edge, returns just after the edge before the handshake
  task automatic wait_rising_edges(int channel, inout int waited);
    while (!channel_ready(channel) && waited < 200) begin
      @(posedge cfg_clk);
      #1;
      waited++;
    end
  endtask

  task automatic complete_access(bit write, int hold, output logic [31:0] data, output logic [1:0] response);
    int waited;

    waited = 0;
    wait_rising_edges(write ? 0 : 2, waited);
    @(posedge cfg_clk);
    #1;
    handshake_cycle = core_cycle;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;

    wait_rising_edges(write ? 1 : 3, waited);
    data = axi_rdata;
    response = write ? axi_bresp : axi_rresp;
    repeat (hold) begin
      @(posedge cfg_clk);
      #1;
      if (!channel_ready(write ? 1 : 3) || axi_rdata !== data || (write ? axi_bresp : axi_rresp) !== response)
        fail("a response changed before its handshake");
    end
    axi_bready = write;
    axi_rready = !write;
    @(posedge cfg_clk);
    #1;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    if (waited >= 200)
      fail("an access did not complete");
  endtask

  // The pin moves between core edges, because a release at an edge leaves the synchronizer's first
  // flop to the simulator's event order. Edge 1 after the rise is a cfg edge in the odd phase.
  // The request is first sampled at the cfg edge numbered offer.
  task automatic access_after_core_reset(bit odd_phase, int offer, bit write);
    logic [31:0] data;
    logic [1:0] response;
    int accepted;

    write_register(REG_RELEASE_PERIOD, 3000 + offer);
    @(posedge cfg_clk);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (8) @(posedge cfg_clk);
    if (odd_phase)
      @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    rise_cycle = core_cycle;
    repeat (offer - 1) @(posedge cfg_clk);
    #1;
    offer_access(write, 200 + offer);
    complete_access(write, 0, data, response);

    // taken at the 7th cfg edge, or at the edge after the offer when that is later
    accepted = int'((handshake_cycle - rise_cycle + odd_phase) / 2);
    if (accepted != (offer >= 6 ? offer + 1 : 7))
      fail($sformatf("%s offered at cfg edge %0d after a core reset (%0s phase) taken at cfg edge %0d",
                     write ? "write" : "read", offer, odd_phase ? "odd" : "even", accepted));
    if (response != 2'b00)
      fail($sformatf("access after a core reset answered %b", response));
    if (write)
      expect_register(REG_RELEASE_OFFSET, 32'hFFFF, 200 + offer, "write after a core reset");
    else if (data[15:0] != 16'd2725)
      fail($sformatf("RELEASE_PERIOD reads %0d after a core reset", data[15:0]));
  endtask

  // The request is first sampled at cfg edge A, and the pin falls just after core edge A + shift.
  task automatic access_before_core_reset(int shift, bit write);
    logic [31:0] data;
    logic [1:0] response;
    longint taken;

    write_register(REG_RELEASE_PERIOD, 3100 + shift + 8);
    write_register(REG_RELEASE_OFFSET, 150);
    @(posedge cfg_clk);
    fork
      begin
        @(posedge cfg_clk);
        #1;
        offer_access(write, 300);
        complete_access(write, 0, data, response);
      end
      begin
        repeat (4 + shift) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        fall_cycle = core_cycle;
        repeat (8) @(posedge cfg_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        rise_cycle = core_cycle;
      end
    join

    // taken at core edge 2 - shift from the fall, or after the reset when that is past edge 4
    taken = handshake_cycle - fall_cycle;
    if (shift >= 1 && taken != 2 - shift)
      fail($sformatf("%s before a core reset (shift %0d) taken at %0d", write ? "write" : "read", shift, taken));
    if (shift < 1 && shift >= -2 && taken != 2 - shift)
      fail($sformatf("%s before a core reset (shift %0d) taken at core edge %0d", write ? "write" : "read",
                     shift, taken));
    if (shift < -2 && handshake_cycle != rise_cycle + 14)
      fail($sformatf("%s held over a core reset taken %0d core cycles after the rise", write ? "write" : "read",
                     handshake_cycle - rise_cycle));
    $display("%0t ps: %s with shift %0d taken at core edge %0d from the fall, answered %b, data %0d",
             $time, write ? "write" : "read", shift, taken, response, data[15:0]);

    // a write taken before the reset is lost whatever its answer, and a read returns the old value
    if (write && shift >= -2)
      expect_register(REG_RELEASE_OFFSET, 32'hFFFF, 100, "write before a core reset");
    else if (write)
      expect_register(REG_RELEASE_OFFSET, 32'hFFFF, 300, "write held over a core reset");
    else if (shift >= -2 && (response != 2'b00 || data[15:0] != 16'(3100 + shift + 8)))
      fail($sformatf("read taken before a core reset returned %0d (%b)", data[15:0], response));
    else if (shift < -2 && (response != 2'b00 || data[15:0] != 16'd2725))
      fail($sformatf("read held over a core reset returned %0d (%b)", data[15:0], response));
  endtask

  task automatic test_skew();
    logic [31:0] status;
    logic [31:0] deskew;
    int codeword;

    configure_sources(LINE_RX_PERIOD_PS, 2);
    for (int lane = 0; lane < 3; lane++)
      lead_bits[lane] += 80 * 40;
    lane_must_stay_out[3] = 1'b1;
    start_link(4'b0);
    bring_up(4'b0111, 9);
    read_register(REG_LINK_STATUS, status);
    if (status[7:4] != 4'b0111 || !status[11])
      fail($sformatf("LINK_STATUS %h with lane 3 skewed", status));
    read_register(lane_register(3, 3), deskew);
    $display("skewed lane age %0d beats", deskew[6:0]);
    if (deskew[6:0] < 64)
      fail($sformatf("the skewed lane reports age %0d", deskew[6:0]));
    check_events(event_missing(3), event_missing(3), "lane 3 skewed");

    // lane 1 relocks so that its first codeword after lock stands at a release point, where it must
    // be missing, and it returns one period later
    codeword = release_codeword(1, 1);
    lane_may_drop[1] = 1'b1;
    relock_at(1, codeword, 1'b1);
    expect_return(1, codeword + FRAMES_PER_PERIOD);
    run_codewords(4);
    check_events(event_missing(3) | event_missing(1) | event_lock_lost(1), event_lock_lost(1) | event_missing(1),
                 "lane 1 relocked");
    expect_running(4'b0111, "skew");
  endtask

  initial begin
    gf_init();
    begin
      int codeword[SYMBOLS];

      for (int j = 0; j < SYMBOLS; j++)
        codeword[j] = $urandom_range(0, 1023);
      rs_encode(codeword);
      for (int i = 0; i < PARITY_SYMBOLS; i++)
        if (syndrome(codeword, i) != 0)
          fail($sformatf("the bench's encoder gives syndrome %0d = %h", i, syndrome(codeword, i)));
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    random_seed = seed;
    release_period = 2725;
    pacing_beats = 2313;
    quiet_codewords = 8;
    exact_ratio = 1'b1;
    bit_reverse = 4'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      zero_scrambled_first[lane] = -1;
      zero_scrambled_last[lane] = -1;
    end
    $display("test %s", test_name);

    case (test_name)
      "workload": test_workload();
      "fullrate": test_fullrate();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "reset_rx": test_reset_rx();
      "drift": test_drift();
      "errors": test_errors();
      "bitrev": test_bitrev();
      "missing": test_missing();
      "axi": test_axi();
      "skew": test_skew();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    for (int lane = 0; lane < LANES; lane++)
      $display("lane %0d: %0d codewords checked, released %0d times", lane, codewords_checked[lane], release_count[lane]);
    $display("%0d output beats checked in %0d core cycles", beats_checked, core_cycle);
    if (failures == 0 && test_name != "axi" && beats_checked == 0)
      fail("no output was checked");
    if (failures == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", failures);
    end
    $finish;
  end

endmodule
