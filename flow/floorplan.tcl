source flow/setup.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $level

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
  set site_master [$library findSite $site]
  if {$site_master ne "NULL"} {
    break
  }
}
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]

# netlist area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "netlist: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# outline, macros and pin sides
source flow/floorplan_$level.tcl

# keep-outs around macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    create_blockage -region [list \
      [expr {max([$box xMin] / double($dbu) - $macro_halo_x, $core_left)}] \
      [expr {max([$box yMin] / double($dbu) - $macro_halo_y, $core_bottom)}] \
      [expr {min([$box xMax] / double($dbu) + $macro_halo_x, $core_right)}] \
      [expr {min([$box yMax] / double($dbu) + $macro_halo_y, $core_top)}]]
  }
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# rows and taps
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

write_db $build/2_1_floorplan.odb
