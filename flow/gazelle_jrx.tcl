# libraries
set lane_views build/jrx_lane
set macro_lefs [list $platform/lef/fakeregfile_128x64.lef $lane_views/jrx_lane.lef]
set macro_libs(SS) [list $platform/lib/NLDM/fakeregfile_128x64.lib $lane_views/jrx_lane_SS.lib]
set macro_libs(TT) [list $platform/lib/NLDM/fakeregfile_128x64.lib $lane_views/jrx_lane_TT.lib]
set macro_libs(FF) [list $platform/lib/NLDM/fakeregfile_128x64.lib $lane_views/jrx_lane_FF.lib]

# floorplan
set core_margin 1.08
set macro_grid_x 0.432

# lane stack
set lane_master jrx_lane
set lane_channel 8.0
set lane_channel_limit 12.0
set phy_column 16.0
set phy_column_min 14.0
set strip_width 35.0

# deskew SRAMs
# The vertical halo also cuts the rows out of the channels between the lanes, which must hold no cells.
set sram_master fakeregfile_128x64
set sram_clock_pins {rclk wclk}
set sram_min_channel 14.0
set macro_halo_x 2.0
set macro_halo_y 8.5
set macro_orientations {R0}
# On the macro grid the SRAM's pin column lies on an M5 track, where the vias down to neighbouring pins crowd one
# another, so each SRAM is set half a track off it.
set sram_pin_shift 0.024
# the SRAM's own M5 straps start this far east of its halo, past its pin column
set sram_strap_offset 4.0

# scan chains
# Chains 0 to 7 are the lanes' own, wired from port to port in the RTL. The top's flops form chain 8, which crosses
# from cfg_clk to core_clk through a lock-up latch.
set scan_chains {
  {8 {cfg_clk core_clk} scan_out[8]}
}

# power grid
set grid_top_layer M9

# parasitics
# The kit gives the power layers no resistance, which stops drop analysis later in the flow.
set layer_resistance {M8 8.4e-3 M9 8.9e-3}

# placement
set routing_layers M2-M7
set clock_layers M4-M7
set place_density 0.50
set slew_margin 10
set cap_margin 10
# Setup repair keeps 80 ps in hand. Without a margin it leaves paths above about 10 ps as synthesis gave them, which
# held the ripple chains of the top's counters at +45 ps.
set setup_margin 80
set repair_tns 100

# reports
set unit_report_slack 100.0

# clock tree
# cfg_clk is delayed at its pin to the mean arrival of the core_clk registers, with which it exchanges data
set clock_max_skew 40
set balanced_clocks {{cfg_clk core_clk}}
# after the tree each lane's core_clk pin is moved until the lane's registers meet the top's on average
set balanced_blocks [list $lane_master core_clk $lane_views/jrx_lane_insertion.tcl]
# A lane pin's own leaf buffer moves it by -6 to +23 ps in these sizes and thresholds at SS, and one delay cell in
# front of it by 13.5 ps (BUFx6f_SL) to 32.3 ps (BUFx2_R).
set block_balance_drivers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
  BUFx24_ASAP7_75t_SL BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
  BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set block_balance_buffers {BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
  BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set clock_cluster_size 24
set clock_cluster_diameter 20
# Each rx_clk reaches only its lane's clock pin, and the lane hangs its PHY capture registers on that pin, so the
# root buffer that the tree builder gives it is swapped for the cell that leaves the PHY inputs the most hold slack.
set fast_block_clocks {rx_clk0 phy_data0* rx_clk1 phy_data1* rx_clk2 phy_data2* rx_clk3 phy_data3*}
set fast_clock_drivers {BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
  BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# power recovery after routing
# The top keeps its drive strengths after routing: downsizing saved 6 uW of its own logic on release 1.1, and on the
# gated top its incremental route left three end-of-line markers on M5.
set recovery_downsize 0
# The swaps keep the 80 ps that setup repair holds in hand and 10 ps more, since they saved only 6 uW of the top's
# own logic for 34 ps of setup on release 1.1.
set recovery_setup_keep 90

# timing repair after the tree
set hold_margin 15
# Delay cells, which the kit's list of unused cells bars, give the PHY inputs their hold in about half the area of
# buffers.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# routing
# Hold was repaired with margin after the tree, so on global routes only the ends that have lost it are mended.
# The margin covers what detailed routing takes and what the flow still reads apart from sign-off. Of the ends
# under 20 ps of hold at FF on global routes, the routed top lost up to 10.3 ps at sign-off with a margin of 7 ps
# and 5.8 ps with 10 ps, most at the AXI inputs, whose hold is spent on the derated cfg_clk insertion against a
# budget counted from the mean arrival. The flow read sign-off's worst holds within 0.3 ps. With the SRAM margin's
# 66 ps hold, three deskew SRAM data inputs lost 12 ps to detailed routing and missed by 1.6 ps at 11 ps.
set route_hold_margin 14
set routing_adjustment {M2-M7 0.1}
set route_seeds {0 5 7 11 13}

# spare cells
# One cluster is the gates below with a tie cell. Two clusters stand on a grid over the core, and one more lies in
# each of the AXI registers, the release control and the output pipe.
set spare_prefix spare_
set spare_tie TIELOx1_ASAP7_75t_R
set spare_cluster {INVx1_ASAP7_75t_R BUFx4_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R
  OAI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AO22x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R}
set spare_row_width 4.0
set spare_grid {1 2}
set spare_units {
  u_axi_regs 1
  u_release_ctrl 1
  u_output_pipe 1
}
