# libraries
set macro_lefs [list $platform/lef/fakeregfile_128x64.lef]
set macro_libs(SS) [list $platform/lib/NLDM/fakeregfile_128x64.lib]
set macro_libs(TT) $macro_libs(SS)
set macro_libs(FF) $macro_libs(SS)

# floorplan
# The core is sized so that the routed lane's cells, taps and SRAMs fill 53% of it. Release 1.2's routed lane
# holds 6,144.7 um2, and the spare cells add about 60 um2.
set routed_area 6205.0
set utilization 0.53
set utilization_range {0.52 0.54}
# placed, before the tree and repair
set placement_utilization_range {0.42 0.54}
set aspect_ratio 0.5
set core_margin 1.08

# symbol buffer SRAMs
set sram_master fakeregfile_128x64
set sram_clock_pins {rclk wclk}
set sram_channel 20.0
set sram_min_channel 14.0
set macro_halo_x 2.0
set macro_halo_y 2.0
set macro_orientations {R0 MY}

# pins
set west_ports {phy_data* rx_clk rx_rst_n}

# scan chains
# Each entry is a chain, its clocks in chain order and its output. The core_clk flops are shared out so that both
# chains come out equal, and chain 1 crosses from rx_clk to core_clk through a lock-up latch.
set scan_chains {
  {0 core_clk scan_out[0]}
  {1 {rx_clk core_clk} scan_out[1]}
}

# power grid
set grid_top_layer M5

# parasitics
set layer_resistance {}

# placement
set routing_layers M2-M5
set clock_layers M4-M5
set place_density 0.60
set slew_margin 10
set cap_margin 10
# Setup repair keeps 60 ps in hand, so that routing leaves every end above the 44 ps that the power recovery keeps.
# Without a margin, routing left the Chien search at +40.8 ps.
set setup_margin 60
set repair_tns 100

# reports
set unit_report_slack 100.0

# clock tree
set clock_max_skew 40
set balanced_clocks {}
# A leaf drives 32 flops within 20 um, about 19 fF, which a BUFx6f switches with about 50 ps of slew at SS. The
# kit's BUFx12f leaves drove 24 flops with 27 ps and spent a quarter of the tree's power on sharper edges than
# the sign-off's clock slew limit asks for.
set clock_leaf_buffer BUFx6f_ASAP7_75t_L
set clock_cluster_size 32
set clock_cluster_diameter 20
# The PHY capture registers take rx_clk from leaves of their own on the clock pin, because their data window opens
# at the clock edge and the top pays for their whole insertion in hold cells on every PHY bit. Eight BUFx6f leaves
# of 8 registers give a sharp edge, which also shortens the registers' hold time. Alone on the pin they loaded it
# enough to slow the rest of the tree, and the skew reached 83.5 ps at SS against the limit of 80 ps. A trunk
# buffer ahead of them keeps that load off the pin, and SLVT for both stages keeps the branch as early as before,
# since every picosecond on it is hold delay on the PHY bits.
set capture_branch {rx_clk u_rx_capture.cap_data* BUFx6f_ASAP7_75t_SL 8 BUFx12f_ASAP7_75t_SL}

# power recovery after routing
# The stage takes no end below 44 ps of setup at SS, 5% of the period. On the routed lane a keep of 10 ps saved only
# 5 uW more than 44 ps at the workload and gave up 34 ps of setup for it.
set recovery_setup_keep 44
set recovery_downsize 1

# timing repair after the tree
set hold_margin 15
set hold_cells {}

# routing
# Hold was repaired with margin after the tree, so on global routes only the ends that have lost it are mended.
# The margin covers what detailed routing takes and what the flow still reads apart from sign-off. Of the ends
# under 20 ps of hold at FF on global routes, the routed lane lost up to 6.0 ps at sign-off (SRAM data pins), and
# the flow read sign-off's worst holds within 0.8 ps.
set route_hold_margin 7
set routing_adjustment {M2-M5 0.1}
set route_seeds {3 5 7 11 13}

# spare cells
# One cluster is the gates below with a tie cell. Ten clusters stand on a grid over the core, and twelve more
# lie inside the decoder's arithmetic, the corrector and the descrambler.
set spare_prefix spare_
set spare_tie TIELOx1_ASAP7_75t_R
set spare_cluster {INVx1_ASAP7_75t_R INVx3_ASAP7_75t_R BUFx4_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R XNOR2x2_ASAP7_75t_R
  AO22x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R}
set spare_row_width 4.0
set spare_grid {5 2}
set spare_units {
  u_rs_decoder.u_key_equation 4
  u_rs_decoder.u_chien_forney 4
  u_rs_decoder.u_corrector 2
  u_descrambler 2
}
