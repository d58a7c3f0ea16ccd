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
buffer_ports -buffer_cell $port_buffer

global_placement -timing_driven -density $place_density

# spare cells
source flow/spare_cells.tcl
global_connect
estimate_parasitics -placement

source flow/check_design.tcl

write_db $build/3_1_place_global.odb
write_def $build/3_1_place_global.def
write_verilog $build/3_1_place_global.v
