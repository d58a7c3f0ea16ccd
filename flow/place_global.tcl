source flow/setup.tcl
read_db $build/2_3_pdn.odb
with_output_to_variable sdc_log {
  read_sdc $::env(FLOW_SDC)
}
puts -nonewline $sdc_log
source flow/parasitics.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $dont_use

# port buffers
# Timing-driven placement may take a port buffer out again (the lane's core_rst_n lost its own), so they stay
# untouched until it ends.
buffer_ports -buffer_cell $port_buffer
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $port_buffer} {
      lappend port_buffers [$iterm getInst]
    }
  }
}
set port_buffers [get_cells [lmap inst $port_buffers {$inst getName}]]
set_dont_touch $port_buffers

global_placement -timing_driven -density $place_density
unset_dont_touch $port_buffers

# spare cells
source flow/spare_cells.tcl
global_connect
estimate_parasitics -placement

source flow/check_design.tcl

write_db $build/3_1_place_global.odb
write_def $build/3_1_place_global.def
write_verilog $build/3_1_place_global.v
