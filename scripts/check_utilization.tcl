source scripts/check_report.tcl
source scripts/read_layout.tcl
source flow/kit.tcl
source flow/$level.tcl

foreach kind {logic_cells spare_cells taps macros} {
  set sum($kind) 0.0
  foreach inst [set $kind] {
    set sum($kind) [expr {$sum($kind) + [area_um2 [$inst getMaster]]}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used [expr {$sum(logic_cells) + $sum(spare_cells) + $sum(taps) + $sum(macros)}]
set utilization [expr {round(1000.0 * $used / $core_area) / 10.0}]

report [format "%s: cells %.1f um2, spare cells %.1f um2 (%d), taps %.1f um2, macros %.1f um2, core %.1f um2" \
  $level $sum(logic_cells) $sum(spare_cells) [llength $spare_cells] $sum(taps) $sum(macros) $core_area]
report [format "%s: utilization %.1f%%" $level $utilization]

set failures {}
if {[info exists utilization_range]} {
  lassign $utilization_range low high
  if {$utilization > 100.0 * $high || $utilization < 100.0 * $low} {
    lappend failures [format "%.1f%% is outside %.0f%% to %.0f%%" $utilization [expr {100 * $low}] [expr {100 * $high}]]
  }
} else {
  report "$level: no utilization target"
}
finish "$level utilization" $failures
