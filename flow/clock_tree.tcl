source flow/setup.tcl
read_db $build/3_2_place_detail.odb
read_sdc $::env(FLOW_SDC)
source flow/parasitics.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $dont_use
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the registers, so their
# clock pins are taken off their gates while the tree is built and joined again afterwards.
# The gates that drive them are sized up for the load of an SRAM clock pin.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $sram_gate_cell]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach pin $sram_clock_pins {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        [$driver getInst] swapMaster $gate_master
      }
    }
    lappend sram_clocks [list $iterm $net]
    $iterm disconnect
  }
}

# tree
source flow/skew_schedule.tcl
source flow/apply_skew.tcl
if {![hook clock_tree]} {
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_buffer $clock_leaf_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
}

foreach pair $sram_clocks {
  lassign $pair iterm net
  $iterm connect $net
}

estimate_parasitics -placement
foreach pair $balanced_clocks {
  balance_clock {*}$pair
}

# scheduled offsets at clock gates
hang_offset_gates

# constraints again with the tree, so that port budgets follow the mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_skew_schedule

write_db $build/4_0_tree.odb

# setup and hold at both corners
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns
if {[llength $hold_cells]} {
  unset_dont_use $hold_cells
}
set hold_repair_margin $hold_margin
if {![hook hold_repair]} {
  repair_timing -hold -hold_margin $hold_repair_margin -max_buffer_percent $hold_buffer_percent
}
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_skew_schedule
set stage 4_1_cts
source flow/report_stage.tcl

write_db $build/4_1_cts.odb
