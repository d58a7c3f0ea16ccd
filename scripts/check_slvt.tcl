source scripts/check_report.tcl
source scripts/read_layout.tcl

set counts {R 0 L 0 SL 0}
set unknown {}
foreach inst $logic_cells {
  set name [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    lappend unknown $name
    continue
  }
  dict incr counts $flavour
}
set total [llength $logic_cells]
set share [expr {100.0 * [dict get $counts SL] / $total}]

report [format "%s: %d cells, RVT %d, LVT %d, SLVT %d (%.1f%%)" $level $total \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share]

set failures {}
if {[llength $unknown]} {
  lappend failures "[llength $unknown] cells of no known threshold voltage, such as [lindex $unknown 0]"
}
if {$share > 32.0} {
  lappend failures [format "SLVT is %.1f%% of cells, above 32%%" $share]
}
finish "$level SLVT share" $failures
