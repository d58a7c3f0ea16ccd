source scripts/check_report.tcl

set platform $::env(PLATFORM_DIR)
set exports $::env(CHECK_EXPORTS)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

# inputs
foreach level {jrx_lane gazelle_jrx} {
  foreach file [list $level.v $level.spef source.txt] {
    if {![file exists $exports/$level/$file]} {
      report "FAIL: $exports/$level/$file is missing"
      exit 1
    }
  }
}

# cells of the corner, and the SRAM's typical view
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# both netlists, the lane linked in as a module rather than its timing view
read_verilog $exports/jrx_lane/jrx_lane.v
read_verilog $exports/gazelle_jrx/gazelle_jrx.v
link_design gazelle_jrx

read_spef $exports/gazelle_jrx/gazelle_jrx.spef
foreach lane $lanes {
  read_spef -path $lane $exports/jrx_lane/jrx_lane.spef
}

# clocks are propagated once both levels carry a tree
set tree_built 1
foreach level {jrx_lane gazelle_jrx} {
  set source [open $exports/$level/source.txt]
  if {![string match "* tree" [string trim [read $source]]]} {
    set tree_built 0
  }
  close $source
}
set ::clock_tree_built $tree_built
set ::env(SIGNOFF_MODE) $mode
read_sdc constraints/gazelle_jrx.sdc
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# lane crossings
# Each lane's elastic FIFO crossing carries the bound of the lane's own constraints, since the
# top's constraints never see the registers behind the lane's pins. In shift it starts at the
# rx_clk flip-flops only, as in the lane, so the chains' lock-up latches are timed.
foreach index {0 1 2 3} {
  set rx_clock [get_clocks rx_clk$index]
  set rx_launch [expr {$mode eq "shift" ? [all_registers -clock $rx_clock -edge_triggered] : $rx_clock}]
  set_max_delay -ignore_clock_latency 888.9 -from $rx_launch -to [get_clocks core_clk]
  set_max_delay -ignore_clock_latency 888.9 -from [get_clocks core_clk] -to $rx_clock
  set_false_path -hold -from $rx_launch -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to $rx_clock
}
