source flow/setup.tcl
read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/parasitics.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers

lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -or_seed $route_seed -verbose 1
if {[check_antennas] > 0} {
  error "antenna violations after detailed route"
}

# fill every row
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build/5_2_route.odb
