module cfg_bridge (
  input  logic             cfg_clk,
  input  logic             cfg_rst_n,
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             core_rst_early_n,

  input  logic             write_request,
  input  logic [5:0]       write_select,
  input  logic [31:0]      write_data,
  input  logic [3:0]       write_strobe,
  output logic             write_acknowledge,
  output logic             access_enable,

  output logic [3:0]       lane_enable,
  output logic [3:0]       bit_reverse,
  output logic [15:0]      release_period,
  output logic [15:0]      release_offset,
  output logic [15:0]      pacing_beats,
  output logic             clear_counters,
  output logic             rearm,

  input  logic [3:0]       drift,
  input  logic [3:0]       overflow,
  input  logic [3:0]       underflow,
  input  logic [3:0]       lock_lost,
  input  logic [3:0]       missing,
  input  logic             sysref_off_grid,

  input  logic [3:0]       lane_lock,
  input  logic [3:0]       lane_running,
  input  logic [3:0]       lane_out,
  input  logic             counter_running,
  input  logic [3:0][23:0] lane_corrected,
  input  logic [3:0][15:0] lane_failed,
  input  logic [3:0][7:0]  lane_slips,
  input  logic [3:0][7:0]  lane_lock_losses,
  input  logic [3:0][6:0]  release_age,
  input  logic [3:0][7:0]  fill,

  output logic [7:0]       mirror_lane_control,
  output logic [15:0]      mirror_period,
  output logic [15:0]      mirror_offset,
  output logic [15:0]      mirror_pacing,
  output logic [16:0]      mirror_link_status,
  output logic [20:0]      mirror_events,
  output logic [3:0][23:0] mirror_corrected,
  output logic [3:0][15:0] mirror_failed,
  output logic [3:0][15:0] mirror_slips,
  output logic [3:0][15:0] mirror_deskew
);

  localparam int SELECT_LANE_CONTROL = 0;
  localparam int SELECT_PERIOD = 1;
  localparam int SELECT_OFFSET = 2;
  localparam int SELECT_PACING = 3;
  localparam int SELECT_COMMAND = 4;
  localparam int SELECT_EVENTS = 5;

  logic        request_seen;
  logic        write_pulse;
  logic [5:0]  register_write;
  logic [31:0] byte_mask;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] masked_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [20:0] events;
  logic [20:0] event_set;
  logic [20:0] event_clear;
  logic [1:0]  core_seen;

  // write strobe from the cfg_clk request, one core cycle per request
  always_ff @(posedge core_clk) begin
    request_seen <= write_request;
  end

  assign write_acknowledge = request_seen;
  assign write_pulse = write_request & ~request_seen;
  assign register_write = {6{write_pulse}} & write_select;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      byte_mask[8*index +: 8] = {8{write_strobe[index]}};
    end
  end

  assign masked_data = write_data & byte_mask;

  // working copies
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lane_enable <= 4'hF;
      bit_reverse <= 4'h0;
      release_period <= 16'd2725;
      release_offset <= 16'd100;
      pacing_beats <= 16'd2313;
    end else begin
      if (register_write[SELECT_LANE_CONTROL] && write_strobe[0]) begin
        lane_enable <= write_data[3:0];
        bit_reverse <= write_data[7:4];
      end
      if (register_write[SELECT_PERIOD]) begin
        release_period <= (release_period & ~byte_mask[15:0]) | masked_data[15:0];
      end
      if (register_write[SELECT_OFFSET]) begin
        release_offset <= (release_offset & ~byte_mask[15:0]) | masked_data[15:0];
      end
      if (register_write[SELECT_PACING]) begin
        pacing_beats <= (pacing_beats & ~byte_mask[15:0]) | masked_data[15:0];
      end
    end
  end

  // commands act once per write
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clear_counters <= 1'b0;
      rearm <= 1'b0;
    end else begin
      clear_counters <= register_write[SELECT_COMMAND] & masked_data[0];
      rearm <= register_write[SELECT_COMMAND] & masked_data[1];
    end
  end

  // events, a set wins over a clear
  assign event_set = {sysref_off_grid, missing, lock_lost, underflow, overflow, drift};
  assign event_clear = register_write[SELECT_EVENTS] ? masked_data[20:0] : 21'd0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      events <= 21'd0;
    end else begin
      events <= (events & ~event_clear) | event_set;
    end
  end

  // mirror, refilled every cfg_clk cycle
  always_ff @(posedge cfg_clk) begin
    mirror_lane_control <= {bit_reverse, lane_enable};
    mirror_period <= release_period;
    mirror_offset <= release_offset;
    mirror_pacing <= pacing_beats;
    mirror_link_status <= {counter_running, 4'd0, lane_out, lane_running, lane_lock};
    mirror_events <= events;
    for (int lane = 0; lane < 4; lane++) begin
      mirror_corrected[lane] <= lane_corrected[lane];
      mirror_failed[lane] <= lane_failed[lane];
      mirror_slips[lane] <= {lane_lock_losses[lane], lane_slips[lane]};
      mirror_deskew[lane] <= {fill[lane], 1'b0, release_age[lane]};
    end
  end

  // access opens after the mirror has sampled the core logic out of reset
  always_ff @(posedge cfg_clk) begin
    core_seen <= {core_seen[0], core_rst_early_n};
    if (!cfg_rst_n) begin
      access_enable <= 1'b0;
    end else begin
      access_enable <= &core_seen & core_rst_early_n;
    end
  end

endmodule
