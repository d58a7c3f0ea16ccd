module jrx_lane #(
  parameter int KES_CELLS = 12
) (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [63:0] phy_data,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ctl_enable,
  input  logic        ctl_bit_reverse,
  input  logic        ctl_clear,

  output logic [39:0] lane_data,
  output logic        lane_valid,
  output logic        lane_frame_start,
  output logic        lane_frame_half,

  output logic        sts_lock,
  output logic [23:0] sts_corrected,
  output logic [15:0] sts_failed,
  output logic [7:0]  sts_slips,
  output logic [7:0]  sts_lock_losses,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  logic rx_reset_n;
  logic core_reset_n;
  logic rx_reset_core_n;

  logic [63:0] capture_data;

  logic [63:0] fifo_data;
  logic        fifo_empty;
  logic        fifo_read;
  logic        fifo_slip;

  logic        enable;
  logic        bit_reverse;
  logic        clear;

  logic [39:0] group_data;
  logic        group_valid;

  logic        search_restart;
  logic        lock;
  logic [39:0] frame_data;
  logic        frame_valid;
  logic        frame_mark;
  logic [5:0]  frame_end;
  logic        frame_lock;

  logic [39:0] sym_data;
  logic        sym_valid;
  logic        sym_start;
  logic        sym_first;

  logic [39:0] cor_data;
  logic        cor_valid;
  logic        cor_start;
  logic        cor_first;
  logic        cor_half;
  logic        cor_done;
  logic [4:0]  cor_corrected;
  logic        cor_fail;

  // resets
  reset_sync u_rx_reset (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx_reset_n)
  );

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_rx_reset_core (
    .clk       (core_clk),
    .rst_n_in  (rx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx_reset_core_n)
  );

  // control port registers
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      enable <= 1'b0;
      bit_reverse <= 1'b0;
      clear <= 1'b0;
    end else begin
      enable <= ctl_enable;
      bit_reverse <= ctl_bit_reverse;
      clear <= ctl_clear;
    end
  end

  // rx side and crossing
  rx_capture u_rx_capture (
    .clk      (rx_clk),
    .phy_data (phy_data),
    .cap_data (capture_data)
  );

  elastic_fifo u_elastic_fifo (
    .wr_clk     (rx_clk),
    .wr_rst_n   (rx_reset_n),
    .wr_data    (capture_data),
    .rd_clk     (core_clk),
    .rd_rst_n   (core_reset_n),
    .rd_flush_n (rx_reset_core_n),
    .rd_en      (fifo_read),
    .rd_data    (fifo_data),
    .rd_empty   (fifo_empty),
    .rd_slip    (fifo_slip)
  );

  // alignment
  gearbox u_gearbox (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .bit_reverse (bit_reverse),
    .fifo_data   (fifo_data),
    .fifo_empty  (fifo_empty),
    .fifo_read   (fifo_read),
    .grp_data    (group_data),
    .grp_valid   (group_valid)
  );

  assign search_restart = fifo_slip | ~enable | ~rx_reset_core_n;

  sh_search u_sh_search (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .restart     (search_restart),
    .grp_data    (group_data),
    .grp_valid   (group_valid),
    .lock        (lock),
    .frame_data  (frame_data),
    .frame_valid (frame_valid),
    .frame_mark  (frame_mark),
    .frame_end   (frame_end),
    .frame_lock  (frame_lock)
  );

  boundary_shifter u_boundary_shifter (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .frame_data  (frame_data),
    .frame_valid (frame_valid),
    .frame_mark  (frame_mark),
    .frame_end   (frame_end),
    .frame_lock  (frame_lock),
    .sym_data    (sym_data),
    .sym_valid   (sym_valid),
    .sym_start   (sym_start),
    .sym_first   (sym_first)
  );

  // decoder
  rs_decoder #(
    .KES_CELLS (KES_CELLS)
  ) u_rs_decoder (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .sym_data      (sym_data),
    .sym_valid     (sym_valid),
    .sym_start     (sym_start),
    .sym_first     (sym_first),
    .cor_data      (cor_data),
    .cor_valid     (cor_valid),
    .cor_start     (cor_start),
    .cor_first     (cor_first),
    .cor_half      (cor_half),
    .cor_done      (cor_done),
    .cor_corrected (cor_corrected),
    .cor_fail      (cor_fail)
  );

  // payload and status
  descrambler u_descrambler (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .cor_data         (cor_data),
    .cor_valid        (cor_valid),
    .cor_start        (cor_start),
    .cor_first        (cor_first),
    .cor_half         (cor_half),
    .lane_data        (lane_data),
    .lane_valid       (lane_valid),
    .lane_frame_start (lane_frame_start),
    .lane_frame_half  (lane_frame_half)
  );

  lane_status u_lane_status (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .clear           (clear),
    .lock            (lock),
    .slip            (fifo_slip),
    .done            (cor_done),
    .corrected       (cor_corrected),
    .fail            (cor_fail),
    .sts_lock        (sts_lock),
    .sts_corrected   (sts_corrected),
    .sts_failed      (sts_failed),
    .sts_slips       (sts_slips),
    .sts_lock_losses (sts_lock_losses)
  );

  // chains are stitched after synthesis
  assign scan_out = 2'b00;

endmodule
