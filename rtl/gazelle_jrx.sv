module gazelle_jrx (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         sysref,

  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic         rx_rst_n3,
  input  logic [63:0]  phy_data0,
  input  logic [63:0]  phy_data1,
  input  logic [63:0]  phy_data2,
  input  logic [63:0]  phy_data3,

  output logic [159:0] out_data,
  output logic         out_valid,
  output logic         out_frame_start,

  input  logic [7:0]   axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [7:0]   axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  /* verilator lint_off SYNCASYNCNET */
  logic core_reset_early_n;
  /* verilator lint_on SYNCASYNCNET */
  logic core_reset_n;
  logic cfg_reset_n;

  logic [3:0]       lane_enable;
  logic [3:0]       bit_reverse;
  logic [15:0]      release_period;
  logic [15:0]      release_offset;
  logic [15:0]      pacing_beats;
  logic             clear_counters;
  logic             rearm;

  logic             write_request;
  logic [5:0]       write_select;
  logic [31:0]      write_data;
  logic [3:0]       write_strobe;
  logic             write_acknowledge;
  logic             access_enable;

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

  logic [3:0][39:0] lane_data;
  logic [3:0]       lane_valid;
  logic [3:0]       lane_frame_start;
  logic [3:0]       lane_frame_half;
  logic [3:0]       lane_lock;
  logic [3:0][23:0] lane_corrected;
  logic [3:0][15:0] lane_failed;
  logic [3:0][7:0]  lane_slips;
  logic [3:0][7:0]  lane_lock_losses;

  logic             release_point;
  logic             counter_running;
  logic             sysref_off_grid;
  logic [15:0]      period_length;

  logic [3:0]       lane_active;
  logic [3:0]       lane_release;
  logic [3:0]       lane_running;
  logic [3:0]       lane_out;
  logic             read_enable;
  logic [3:0][41:0] read_word;
  logic [3:0]       beat_read;
  logic [3:0]       prime_read;
  logic [3:0]       half_mode;
  logic [3:0][6:0]  start_age;
  logic [3:0]       on_start;
  logic [3:0][7:0]  fill;
  logic [3:0]       overflow;
  logic [3:0]       underflow;
  logic [3:0][6:0]  release_age;
  logic [3:0]       drift;
  logic [3:0]       missing;
  logic [3:0]       lock_lost;

  logic [3:0]       lane_rx_clk;
  logic [3:0]       lane_rx_rst_n;
  logic [3:0][63:0] lane_phy_data;

  // resets
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_early_n)
  );

  // the register slave sees a core reset two cycles before the core logic does,
  // so its readies are already low when the working copies reset
  reset_sync u_core_logic_reset (
    .clk       (core_clk),
    .rst_n_in  (core_reset_early_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_reset_n)
  );

  // register access
  axi_regs u_axi_regs (
    .clk                 (cfg_clk),
    .rst_n               (cfg_reset_n),
    .core_rst_early_n    (core_reset_early_n),
    .access_enable       (access_enable),
    .axi_awaddr          (axi_awaddr),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_bresp           (axi_bresp),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_araddr          (axi_araddr),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .write_request       (write_request),
    .write_select        (write_select),
    .write_data          (write_data),
    .write_strobe        (write_strobe),
    .write_acknowledge   (write_acknowledge),
    .mirror_lane_control (mirror_lane_control),
    .mirror_period       (mirror_period),
    .mirror_offset       (mirror_offset),
    .mirror_pacing       (mirror_pacing),
    .mirror_link_status  (mirror_link_status),
    .mirror_events       (mirror_events),
    .mirror_corrected    (mirror_corrected),
    .mirror_failed       (mirror_failed),
    .mirror_slips        (mirror_slips),
    .mirror_deskew       (mirror_deskew)
  );

  cfg_bridge u_cfg_bridge (
    .cfg_clk             (cfg_clk),
    .cfg_rst_n           (cfg_reset_n),
    .core_clk            (core_clk),
    .core_rst_n          (core_reset_n),
    .core_rst_early_n    (core_reset_early_n),
    .write_request       (write_request),
    .write_select        (write_select),
    .write_data          (write_data),
    .write_strobe        (write_strobe),
    .write_acknowledge   (write_acknowledge),
    .access_enable       (access_enable),
    .lane_enable         (lane_enable),
    .bit_reverse         (bit_reverse),
    .release_period      (release_period),
    .release_offset      (release_offset),
    .pacing_beats        (pacing_beats),
    .clear_counters      (clear_counters),
    .rearm               (rearm),
    .drift               (drift),
    .overflow            (overflow),
    .underflow           (underflow),
    .lock_lost           (lock_lost),
    .missing             (missing),
    .sysref_off_grid     (sysref_off_grid),
    .lane_lock           (lane_lock),
    .lane_running        (lane_running),
    .lane_out            (lane_out),
    .counter_running     (counter_running),
    .lane_corrected      (lane_corrected),
    .lane_failed         (lane_failed),
    .lane_slips          (lane_slips),
    .lane_lock_losses    (lane_lock_losses),
    .release_age         (release_age),
    .fill                (fill),
    .mirror_lane_control (mirror_lane_control),
    .mirror_period       (mirror_period),
    .mirror_offset       (mirror_offset),
    .mirror_pacing       (mirror_pacing),
    .mirror_link_status  (mirror_link_status),
    .mirror_events       (mirror_events),
    .mirror_corrected    (mirror_corrected),
    .mirror_failed       (mirror_failed),
    .mirror_slips        (mirror_slips),
    .mirror_deskew       (mirror_deskew)
  );

  // lanes, north to south
  assign lane_rx_clk = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign lane_rx_rst_n = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
  assign lane_phy_data = {phy_data3, phy_data2, phy_data1, phy_data0};

  jrx_lane u_lane0 (
    .rx_clk           (lane_rx_clk[0]),
    .rx_rst_n         (lane_rx_rst_n[0]),
    .phy_data         (lane_phy_data[0]),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ctl_enable       (lane_enable[0]),
    .ctl_bit_reverse  (bit_reverse[0]),
    .ctl_clear        (clear_counters),
    .lane_data        (lane_data[0]),
    .lane_valid       (lane_valid[0]),
    .lane_frame_start (lane_frame_start[0]),
    .lane_frame_half  (lane_frame_half[0]),
    .sts_lock         (lane_lock[0]),
    .sts_corrected    (lane_corrected[0]),
    .sts_failed       (lane_failed[0]),
    .sts_slips        (lane_slips[0]),
    .sts_lock_losses  (lane_lock_losses[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          ({scan_in[4], scan_in[0]}),
    .scan_out         ({scan_out[4], scan_out[0]})
  );

  jrx_lane u_lane1 (
    .rx_clk           (lane_rx_clk[1]),
    .rx_rst_n         (lane_rx_rst_n[1]),
    .phy_data         (lane_phy_data[1]),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ctl_enable       (lane_enable[1]),
    .ctl_bit_reverse  (bit_reverse[1]),
    .ctl_clear        (clear_counters),
    .lane_data        (lane_data[1]),
    .lane_valid       (lane_valid[1]),
    .lane_frame_start (lane_frame_start[1]),
    .lane_frame_half  (lane_frame_half[1]),
    .sts_lock         (lane_lock[1]),
    .sts_corrected    (lane_corrected[1]),
    .sts_failed       (lane_failed[1]),
    .sts_slips        (lane_slips[1]),
    .sts_lock_losses  (lane_lock_losses[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          ({scan_in[5], scan_in[1]}),
    .scan_out         ({scan_out[5], scan_out[1]})
  );

  jrx_lane u_lane2 (
    .rx_clk           (lane_rx_clk[2]),
    .rx_rst_n         (lane_rx_rst_n[2]),
    .phy_data         (lane_phy_data[2]),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ctl_enable       (lane_enable[2]),
    .ctl_bit_reverse  (bit_reverse[2]),
    .ctl_clear        (clear_counters),
    .lane_data        (lane_data[2]),
    .lane_valid       (lane_valid[2]),
    .lane_frame_start (lane_frame_start[2]),
    .lane_frame_half  (lane_frame_half[2]),
    .sts_lock         (lane_lock[2]),
    .sts_corrected    (lane_corrected[2]),
    .sts_failed       (lane_failed[2]),
    .sts_slips        (lane_slips[2]),
    .sts_lock_losses  (lane_lock_losses[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          ({scan_in[6], scan_in[2]}),
    .scan_out         ({scan_out[6], scan_out[2]})
  );

  jrx_lane u_lane3 (
    .rx_clk           (lane_rx_clk[3]),
    .rx_rst_n         (lane_rx_rst_n[3]),
    .phy_data         (lane_phy_data[3]),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ctl_enable       (lane_enable[3]),
    .ctl_bit_reverse  (bit_reverse[3]),
    .ctl_clear        (clear_counters),
    .lane_data        (lane_data[3]),
    .lane_valid       (lane_valid[3]),
    .lane_frame_start (lane_frame_start[3]),
    .lane_frame_half  (lane_frame_half[3]),
    .sts_lock         (lane_lock[3]),
    .sts_corrected    (lane_corrected[3]),
    .sts_failed       (lane_failed[3]),
    .sts_slips        (lane_slips[3]),
    .sts_lock_losses  (lane_lock_losses[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          ({scan_in[7], scan_in[3]}),
    .scan_out         ({scan_out[7], scan_out[3]})
  );

  // release timing
  sysref_align u_sysref_align (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .sysref          (sysref),
    .release_period  (release_period),
    .release_offset  (release_offset),
    .rearm           (rearm),
    .release_point   (release_point),
    .counter_running (counter_running),
    .off_grid        (sysref_off_grid),
    .period_length   (period_length)
  );

  // deskew buffers beside each lane
  assign lane_active = lane_enable & lane_lock;

  deskew_buffer u_deskew0 (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .lane_data        (lane_data[0]),
    .lane_valid       (lane_valid[0]),
    .lane_frame_start (lane_frame_start[0]),
    .lane_frame_half  (lane_frame_half[0]),
    .lane_active      (lane_active[0]),
    .running          (lane_running[0]),
    .release_lane     (lane_release[0]),
    .read_enable      (read_enable),
    .read_word        (read_word[0]),
    .beat_read        (beat_read[0]),
    .prime_read       (prime_read[0]),
    .half_mode        (half_mode[0]),
    .start_age        (start_age[0]),
    .on_start         (on_start[0]),
    .fill             (fill[0]),
    .overflow         (overflow[0]),
    .underflow        (underflow[0])
  );

  deskew_buffer u_deskew1 (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .lane_data        (lane_data[1]),
    .lane_valid       (lane_valid[1]),
    .lane_frame_start (lane_frame_start[1]),
    .lane_frame_half  (lane_frame_half[1]),
    .lane_active      (lane_active[1]),
    .running          (lane_running[1]),
    .release_lane     (lane_release[1]),
    .read_enable      (read_enable),
    .read_word        (read_word[1]),
    .beat_read        (beat_read[1]),
    .prime_read       (prime_read[1]),
    .half_mode        (half_mode[1]),
    .start_age        (start_age[1]),
    .on_start         (on_start[1]),
    .fill             (fill[1]),
    .overflow         (overflow[1]),
    .underflow        (underflow[1])
  );

  deskew_buffer u_deskew2 (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .lane_data        (lane_data[2]),
    .lane_valid       (lane_valid[2]),
    .lane_frame_start (lane_frame_start[2]),
    .lane_frame_half  (lane_frame_half[2]),
    .lane_active      (lane_active[2]),
    .running          (lane_running[2]),
    .release_lane     (lane_release[2]),
    .read_enable      (read_enable),
    .read_word        (read_word[2]),
    .beat_read        (beat_read[2]),
    .prime_read       (prime_read[2]),
    .half_mode        (half_mode[2]),
    .start_age        (start_age[2]),
    .on_start         (on_start[2]),
    .fill             (fill[2]),
    .overflow         (overflow[2]),
    .underflow        (underflow[2])
  );

  deskew_buffer u_deskew3 (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .lane_data        (lane_data[3]),
    .lane_valid       (lane_valid[3]),
    .lane_frame_start (lane_frame_start[3]),
    .lane_frame_half  (lane_frame_half[3]),
    .lane_active      (lane_active[3]),
    .running          (lane_running[3]),
    .release_lane     (lane_release[3]),
    .read_enable      (read_enable),
    .read_word        (read_word[3]),
    .beat_read        (beat_read[3]),
    .prime_read       (prime_read[3]),
    .half_mode        (half_mode[3]),
    .start_age        (start_age[3]),
    .on_start         (on_start[3]),
    .fill             (fill[3]),
    .overflow         (overflow[3]),
    .underflow        (underflow[3])
  );

  // common release and output
  release_ctrl u_release_ctrl (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .release_point (release_point),
    .period_length (period_length),
    .pacing_beats  (pacing_beats),
    .lane_enable   (lane_enable),
    .lane_lock     (lane_lock),
    .start_age     (start_age),
    .on_start      (on_start),
    .overflow      (overflow),
    .underflow     (underflow),
    .lane_release  (lane_release),
    .lane_running  (lane_running),
    .lane_out      (lane_out),
    .read_enable   (read_enable),
    .release_age   (release_age),
    .drift         (drift),
    .missing       (missing),
    .lock_lost     (lock_lost)
  );

  output_pipe u_output_pipe (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .read_word       (read_word),
    .beat_read       (beat_read),
    .prime_read      (prime_read),
    .half_mode       (half_mode),
    .read_enable     (read_enable),
    .lane_running    (lane_running),
    .out_data        (out_data),
    .out_valid       (out_valid),
    .out_frame_start (out_frame_start)
  );

  // chains are stitched after synthesis
  assign scan_out[8] = 1'b0;

endmodule
