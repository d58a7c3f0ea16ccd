source flow/setup.tcl
read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/parasitics.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers

# Some SRAM pins lie in line with the SRAM's own supply stripes on M4 and can only be entered from above. The
# nets at the router's last knots, and those with a pin or a guide within 1 um of one, lose their wires and are routed again,
# up to three times.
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

# nets with a pin or a routing guide within reach of a violation
# A knot at a macro pin often lies between the pins of its neighbours and the wires that pass by, which block the
# only way in.
proc nets_near {report reach} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set drc [open $report]
  set text [read $drc]
  close $drc
  set boxes {}
  foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [list [expr {round(($x1 - $reach) * $dbu)}] [expr {round(($y1 - $reach) * $dbu)}] \
      [expr {round(($x2 + $reach) * $dbu)}] [expr {round(($y2 + $reach) * $dbu)}]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set shapes [lmap iterm [$net getITerms] {$iterm getBBox}]
    foreach guide [$net getGuides] {
      lappend shapes [$guide getBox]
    }
    foreach box $boxes {
      lassign $box left bottom right top
      foreach shape $shapes {
        if {[$shape xMax] >= $left && [$shape xMin] <= $right && [$shape yMax] >= $bottom && [$shape yMin] <= $top} {
          lappend nets [$net getName]
          break
        }
      }
      if {[lindex $nets end] eq [$net getName]} {
        break
      }
    }
  }
  return $nets
}

proc route_with_seed {seed args} {
  global report bottom_layer top_layer block
  detailed_route -output_drc $report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -or_seed $seed -verbose 1 {*}$args
  for {set round 0} {$round < 3} {incr round} {
    lassign [knotted_nets $report] violations nets
    if {!$violations || ![llength $nets]} {
      break
    }
    set nets [lsort -unique [concat [lmap name $nets {string map {\\ {}} $name}] [nets_near $report 1.0]]]
    puts "rerouting [llength $nets] nets at the knots"
    foreach name $nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -or_seed [expr {$seed + $round + 1}] -verbose 1 {*}$args
  }
  return [lindex [knotted_nets $report] 0]
}

if {![hook detailed_route]} {
  route_with_seed [lindex $route_seeds 0]
}
lassign [knotted_nets $report] violations nets
if {$violations} {
  error "$violations routing violations after detailed route, on [llength $nets] nets"
}
if {[check_antennas] > 0} {
  error "antenna violations after detailed route"
}

# fill every row
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build/5_2_route.odb
