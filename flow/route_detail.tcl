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
set block [ord::get_db_block]

proc knotted_nets {report} {
  set drc [open $report]
  set text [read $drc]
  close $drc
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni {VDD VSS} && $name ni $nets} {
      lappend nets $name
    }
  }
  return [list [regexp -all {violation type} $text] $nets]
}

foreach seed $route_seeds {
  begin_trial
  detailed_route -output_drc $report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -or_seed $seed -droute_time_limit $route_time_limit -verbose 1

  # the nets at the knots lose their wires and are routed again around what stands
  for {set round 0} {$round < 3} {incr round} {
    lassign [knotted_nets $report] violations nets
    if {!$violations || ![llength $nets]} {
      break
    }
    foreach name $nets {
      set net [$block findNet [string map {\\ {}} $name]]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -or_seed [expr {$seed + $round + 1}] -droute_time_limit $route_time_limit -verbose 1
  }

  lassign [knotted_nets $report] violations nets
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
