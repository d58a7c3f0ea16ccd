# outline
set core_area [expr {$routed_area / $utilization}]
set sites [expr {int(ceil(sqrt($core_area / $aspect_ratio) / $site_width))}]
set rows [expr {int(ceil($core_area / ($sites * $site_width) / $row_height))}]
source flow/outline.tcl

# symbol buffer SRAMs
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
  error "expected four $sram_master instances, found [llength $srams]"
}

# Pairs stand back to back, so that the outer pin edges face the logic on either side and the two
# inner pin edges share the middle channel.
set master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]
set group_width [expr {4 * $sram_width + $sram_channel}]
set group_left [expr {$core_left + round(($core_right - $core_left - $group_width) / 2.0 / $site_width) * $site_width}]
set sram_bottom [expr {floor(($core_top - $sram_height) / $pin_pitch) * $pin_pitch}]
set offsets [list 0.0 $sram_width [expr {2 * $sram_width + $sram_channel}] [expr {3 * $sram_width + $sram_channel}]]
foreach name $srams offset $offsets orient {R0 MY R0 MY} {
  place_macro -macro_name $name -location [list [expr {$group_left + $offset}] $sram_bottom] \
    -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# pin sides
set west {}
foreach port [get_ports $west_ports] {
  lappend west [get_name $port]
}
set east {}
foreach port [get_ports *] {
  if {[lsearch -exact $west [get_name $port]] < 0} {
    lappend east [get_name $port]
  }
}
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
