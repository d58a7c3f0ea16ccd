set mode layout
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clocks
if {$mode eq "shift"} {
  set core_period 10000
  set cfg_period 10000
  set rx_period 10000
} else {
  set core_period 888.9
  set cfg_period 1777.8
  set rx_period 1580
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period -waveform [list 0 [expr {$cfg_period / 2}]] [get_ports cfg_clk]
foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period $rx_period [get_ports rx_clk$lane]
}

if {$mode eq "shift"} {
  set_clock_uncertainty -setup 50 [all_clocks]
} else {
  set_clock_uncertainty -setup 30 [get_clocks core_clk]
  set_clock_uncertainty -setup 50 [get_clocks {cfg_clk rx_clk*}]
  set_clock_uncertainty -setup 50 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
  set_clock_uncertainty -setup 50 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
}
set_clock_uncertainty -hold 10 [all_clocks]

# test pins
if {$mode eq "shift"} {
  # shift selects the scan input of every flop and holds the reset synchronizers released
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} else {
  # test_mode only bypasses the reset synchronizers and never changes outside test
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "func"} {
  # functional mode never shifts, while the layout run leaves scan_en free so that chain paths get hold repair
  set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the deskew SRAM has a typical view only, so it carries the kit's flop and latch spread from TT to FF and SS
set_timing_derate -early -cell_delay 0.66 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.62 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_check 1.32 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_check 1.61 [get_lib_cells */fakeregfile_128x64]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# resets
# each reset port reaches only the first stages of its synchronizers, which assert at once and release on their own clock
set_max_delay -ignore_clock_latency 888.9 -from [get_ports {core_rst_n cfg_rst_n rx_rst_n*}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n rx_rst_n*}]

# lane reset pins
# the lane's view checks its reset pins against the lane clocks, so the way to them is bounded here at the share of
# the core period that the lane leaves to the top, and has no hold check for the same reason as the ports
set lane_resets [get_pins {u_lane*/core_rst_n u_lane*/rx_rst_n}]
set_max_delay -ignore_clock_latency 400 -from [get_ports {core_rst_n rx_rst_n*}] -to $lane_resets
set_false_path -hold -to $lane_resets

# port budgets
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set cfg_edge [at_mean_arrival cfg_clk]
foreach lane {0 1 2 3} {
  set rx_edge($lane) [at_mean_arrival rx_clk$lane]
}

proc port_budget {direction edge latest ports} {
  set_${direction}_delay {*}$edge -max $latest $ports
  set_${direction}_delay {*}$edge -min 0 $ports
}

# The core_clk inputs (sysref and the scan inputs) keep an earliest delay of 0 in the layout too. Flat timing of both
# levels counts their budget from the mean over the lanes' registers as well, and since the lanes' clock pins are
# balanced on the lanes' measured insertion that mean lies no earlier than the top's own at FF.
set axi_inputs [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid}]

if {$mode eq "shift"} {
  foreach lane {0 1 2 3} {
    port_budget input $rx_edge($lane) 4000 [get_ports "phy_data$lane* scan_in\[[expr {4 + $lane}]\]"]
  }
  port_budget input $core_edge 4000 [get_ports {sysref scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
  port_budget output $core_edge 4000 [get_ports {out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
  port_budget input $cfg_edge 4000 [concat $axi_inputs [get_ports {scan_in[8]}]]
  port_budget output $cfg_edge 4000 $axi_outputs
} else {
  foreach lane {0 1 2 3} {
    port_budget input $rx_edge($lane) 630 [get_ports phy_data$lane*]
  }
  port_budget input $core_edge 470 [get_ports sysref]
  port_budget output $core_edge 400 [get_ports out_*]
  port_budget input $cfg_edge 890 $axi_inputs
  port_budget output $cfg_edge 890 $axi_outputs
}

# reset ports
# these inputs get a clock at its pin only because the timer counts a check with an unclocked arrival as
# unconstrained, and the lane's reset pins are such checks; the set_max_delay above bounds every path from them,
# and shift leaves them out, since functional mode times the same paths
if {$mode ne "shift"} {
  set_input_delay 0 -clock core_clk [get_ports core_rst_n]
  foreach lane {0 1 2 3} {
    set_input_delay 0 -clock rx_clk$lane [get_ports rx_rst_n$lane]
  }
}

# scan ports outside shift
if {$mode ne "shift"} {
  port_budget input $core_edge 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
  port_budget output $core_edge 0 [get_ports scan_out*]
  foreach lane {0 1 2 3} {
    port_budget input $rx_edge($lane) 0 [get_ports "scan_in\[[expr {4 + $lane}]\]"]
  }
  port_budget input $cfg_edge 0 [get_ports {scan_in[8]}]
}
if {$mode eq "layout"} {
  # scan_en switches only between shift and capture under the 10 ns test clock, so it is bounded by the shift period
  # less its 4 ns port budget instead of being timed at the functional clocks
  port_budget input $core_edge 0 [get_ports scan_en]
  set_max_delay -ignore_clock_latency 6000 -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}
if {$mode eq "func"} {
  # the chains carry nothing while scan_en is low, and shift mode times their ports
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
}
