source flow/setup.tcl
read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/parasitics.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers

# Some SRAM pins lie in line with the SRAM's own supply stripes on M4 and can only be entered from above. A route
# that leaves such a pin knotted is taken back and made again with the next seed.
lassign [split $routing_layers -] bottom_layer top_layer
set report $build/reports/route_drc.rpt
foreach seed $route_seeds {
  begin_trial
  detailed_route -output_drc $report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -or_seed $seed -droute_time_limit $route_time_limit -verbose 1
  set drc [open $report]
  set violations [regexp -all {violation type} [read $drc]]
  close $drc
  puts "detailed route with seed $seed: $violations violations"
  if {!$violations || $seed eq [lindex $route_seeds end]} {
    end_trial -keep
    break
  }
  end_trial -undo
}
if {[check_antennas] > 0} {
  error "antenna violations after detailed route"
}

# fill every row
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build/5_2_route.odb
