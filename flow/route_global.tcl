source flow/setup.tcl
read_db $build/4_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/parasitics.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $dont_use
foreach {layers adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layers $adjustment
}

file mkdir $build/reports
global_route -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
set stage 5_1_grt_before_repair
source flow/report_stage.tcl

# scheduled offsets on routed wires
# The delay cells that a trim inserts have no global routes until the round ends, so a second round trims what
# their wires add.
source flow/skew_schedule.tcl
source flow/apply_skew.tcl
global_route -start_incremental
trim_offset_gates -global_routing
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
trim_offset_gates -global_routing

# repair on global routes
# Sizing would speed up the hold cells placed after the tree and undo their work, so they are kept as they are.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    set_dont_touch [get_cells [string map {\[ \\\[ \] \\\]} [$inst getName]]]
  }
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
if {[stage_slack max [lindex $corners 0]] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns
}
if {[llength $hold_cells]} {
  unset_dont_use $hold_cells
}
set hold_repair_margin $route_hold_margin
if {![hook hold_repair]} {
  repair_timing -hold -hold_margin $hold_repair_margin -max_buffer_percent $hold_buffer_percent
}
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $build/reports/congestion.rpt
check_placement -verbose

# The kit's technology LEF has no antenna rules, so this only confirms that nothing is found.
if {[check_antennas] > 0} {
  error "antenna violations after global route"
}

estimate_parasitics -global_routing
report_skew_schedule
set stage 5_1_grt
source flow/report_stage.tcl

write_db $build/5_1_grt.odb
