source flow/setup.tcl
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# nets that the patch touched, and the cells on them
set area {}
foreach name $::env(FLOW_ECO_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco picture: no net $name"
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![llength $area]} {
      set area $corners
    } else {
      set area [list [expr {min([lindex $area 0], [lindex $corners 0])}] [expr {min([lindex $area 1], [lindex $corners 1])}] \
        [expr {max([lindex $area 2], [lindex $corners 2])}] [expr {max([lindex $area 3], [lindex $corners 3])}]]
    }
  }
  select -type Net -name $name -highlight 0
}

# a margin of a few rows around them
set margin [expr {$::env(FLOW_IMAGE_MARGIN) * $dbu}]
lassign $area x0 y0 x1 y1
set window [list [expr {double($x0 - $margin) / $dbu}] [expr {double($y0 - $margin) / $dbu}] \
  [expr {double($x1 + $margin) / $dbu}] [expr {double($y1 + $margin) / $dbu}]]
save_image -area $window -width $::env(FLOW_IMAGE_WIDTH) -display_option {Nets/Power false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Ground false} $::env(FLOW_IMAGE)
exit
