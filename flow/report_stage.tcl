set reports $build/reports
file mkdir $reports
set report [open $reports/${stage}.rpt w]

# slack by corner
foreach scene $corners {
  puts $report [format "%-4s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $scene \
    [stage_slack max $scene] [stage_tns $scene] [stage_slack min $scene]]
}

# clock arrival at register pins, late at SS, without macros and gates
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {![llength $arrivals]} {
    continue
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $report [format "clock %-8s %5d sinks  arrival min %6.1f mean %6.1f max %6.1f ps  spread %5.1f ps" \
    $clock_name [llength $arrivals] [lindex $arrivals 0] $mean [lindex $arrivals end] \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

# cell shares
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
puts $report [format "cells %d, cell area %.1f um2, SLVT %d (%.1f%%), hold buffers %d, %.1f um2 (%.1f%% of cell area)" \
  $cells $cell_area $slvt [expr {100.0 * $slvt / $cells}] $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
with_output_to_variable area {
  report_design_area
}
puts $report [string trim $area]
close $report
puts [read [open $reports/${stage}.rpt]]
