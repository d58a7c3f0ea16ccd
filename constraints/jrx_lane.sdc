set mode layout
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clocks
if {$mode eq "shift"} {
  set core_period 10000
  set rx_period 10000
} else {
  set core_period 888.9
  set rx_period 1580
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]

if {$mode eq "shift"} {
  set_clock_uncertainty -setup 50 [all_clocks]
} else {
  set_clock_uncertainty -setup 30 [get_clocks core_clk]
  set_clock_uncertainty -setup 50 [get_clocks rx_clk]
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

# the symbol buffer SRAM has a typical view only, so it carries the kit's flop and latch spread from TT to FF and SS
set_timing_derate -early -cell_delay 0.66 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.62 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_check 1.32 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_check 1.61 [get_lib_cells */fakeregfile_128x64]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# resets
# each reset port reaches only the first stages of its synchronizers, which assert at once and release on their own clock
# the top spends 400 ps of the core period on the way to these ports, so the lane keeps the rest
set_max_delay -ignore_clock_latency 480 -from [get_ports {rx_rst_n core_rst_n}]
set_false_path -hold -from [get_ports {rx_rst_n core_rst_n}]

# elastic fifo crossing
# the pointers cross in Gray code and the slip event as a toggle, each through a two-flop synchronizer, and a fifo word
# is read only after its write pointer has passed both flops, so one core period bounds every path between the clocks
# The timer keeps the checks on the flops' D pins in shift, although scan_en selects their scan inputs, so the bound
# holds there too, but from the rx_clk flip-flops only. Chain 1's step from rx_clk to core_clk starts at its lock-up
# latch and is therefore timed for setup and hold like every other chain path.
if {$mode eq "shift"} {
  set rx_launch [all_registers -clock rx_clk -edge_triggered]
} else {
  set rx_launch [get_clocks rx_clk]
}
set_max_delay -ignore_clock_latency 888.9 -from $rx_launch -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from $rx_launch -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# port budgets
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set rx_edge [at_mean_arrival rx_clk]

proc port_budget {direction edge latest ports} {
  set_${direction}_delay {*}$edge -max $latest $ports
  set_${direction}_delay {*}$edge -min 0 $ports
}

if {$mode eq "shift"} {
  port_budget input $rx_edge 4000 [get_ports {phy_data* scan_in[1]}]
  port_budget input $core_edge 4000 [get_ports {ctl_* scan_in[0]}]
  port_budget output $core_edge 4000 [get_ports {lane_* sts_* scan_out[0] scan_out[1]}]
} else {
  # the top gives its PHY ports 630 ps of rx_clk and spends up to 70 ps more on its port buffer, hold buffers and the
  # wire to the west pins, and on core_clk it keeps 500 ps for its own side of every lane port
  port_budget input $rx_edge 700 [get_ports phy_data*]
  port_budget input $core_edge 500 [get_ports ctl_*]
  port_budget output $core_edge 500 [get_ports {lane_* sts_*}]
}

# scan ports outside shift
if {$mode ne "shift"} {
  port_budget input $core_edge 0 [get_ports {scan_in[0]}]
  port_budget input $rx_edge 0 [get_ports {scan_in[1]}]
  port_budget output $core_edge 0 [get_ports {scan_out[0] scan_out[1]}]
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
