proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# lanes and deskew SRAMs, by name order
set lanes {}
set srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] \
    $lane_master {lappend lanes [$inst getName]} \
    $sram_master {lappend srams [$inst getName]}
}
set lanes [lsort -dictionary $lanes]
set srams [lsort -dictionary $srams]
if {[llength $lanes] != 4 || [llength $srams] != 4} {
  error "expected four lanes and four deskew SRAMs, found [llength $lanes] and [llength $srams]"
}
set lane_master_db [[$block findInst [lindex $lanes 0]] getMaster]
set lane_width [expr {[$lane_master_db getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master_db getHeight] / double($dbu)}]
set sram_master_db [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [expr {[$sram_master_db getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master_db getHeight] / double($dbu)}]

# outline from the lane stack
set lane_pitch [snap [expr {$lane_height + $lane_channel}] $pin_pitch]
set core_width [expr {$phy_column + $lane_width + $strip_width}]
set core_height [expr {3 * $lane_pitch + $lane_height + $pin_pitch}]
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {int(ceil($core_height / $row_height))}]
source flow/outline.tcl

# lanes stacked north to south, deskew SRAM at the east edge beside each lane
set lane_left [expr {ceil(($core_left + $phy_column) / $macro_grid_x) * $macro_grid_x}]
set sram_left [expr {floor(($core_right - $sram_width - $sram_pin_shift) / $macro_grid_x) * $macro_grid_x + $sram_pin_shift}]
set south_bottom [expr {ceil($core_bottom / $pin_pitch) * $pin_pitch}]
set lane_bands {}
set output_bands {}
foreach lane $lanes sram $srams index {0 1 2 3} {
  set lane_bottom [expr {$south_bottom + (3 - $index) * $lane_pitch}]
  place_macro -macro_name $lane -location [list $lane_left $lane_bottom] -orientation R0 -exact
  [$block findInst $lane] setPlacementStatus FIRM
  set sram_bottom [snap [expr {$lane_bottom + ($lane_height - $sram_height) / 2.0}] $pin_pitch]
  place_macro -macro_name $sram -location [list $sram_left $sram_bottom] -orientation R0 -exact
  [$block findInst $sram] setPlacementStatus FIRM
  lappend lane_bands [list $lane_bottom [expr {$lane_bottom + $lane_height}]]
  lappend output_bands [list $lane_bottom [expr {$sram_bottom - $macro_halo_y}]]
}

# pin sides
proc port_names {patterns} {
  set names {}
  foreach port [get_ports -quiet $patterns] {
    lappend names [get_name $port]
  }
  return $names
}
set placed {}
# The deskew SRAM fills the east edge in the middle of each lane's band, so that lane's output pins stand
# south of it, where their wires reach the strip.
foreach band $lane_bands output_band $output_bands index {0 1 2 3} {
  lassign $band low high
  set west [port_names [list phy_data$index* rx_clk$index rx_rst_n$index]]
  set east {}
  for {set bit [expr {40 * $index}]} {$bit < 40 * $index + 40} {incr bit} {
    lappend east "out_data\[$bit\]"
  }
  set_io_pin_constraint -pin_names $west -region [format "left:%.3f-%.3f" $low $high]
  set_io_pin_constraint -pin_names $east -region [format "right:%.3f-%.3f" {*}$output_band]
  set placed [concat $placed $west $east]
}
set east [port_names {out_valid out_frame_start}]
set_io_pin_constraint -pin_names $east -region [format "right:%.3f-%.3f" [lindex $lane_bands 2 1] [lindex $lane_bands 1 0]]
set north {}
foreach name [port_names *] {
  if {[lsearch -exact $placed $name] < 0 && [lsearch -exact $east $name] < 0} {
    lappend north $name
  }
}
set strip_left [expr {$lane_left + $lane_width}]
set_io_pin_constraint -pin_names $north -region [format "top:%.3f-%.3f" $strip_left $core_right]
