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

# spare cells stay out of the share and must all be RVT
set spares_not_rvt {}
foreach inst $spare_cells {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_R $name]} {
    lappend spares_not_rvt $name
  }
}
report [format "%s: %d spare cells apart, %d of them RVT" $level [llength $spare_cells] \
  [expr {[llength $spare_cells] - [llength $spares_not_rvt]}]]

set failures {}
if {[llength $spares_not_rvt]} {
  lappend failures "[llength $spares_not_rvt] spare cells are not RVT, such as [lindex $spares_not_rvt 0]"
}
if {[llength $unknown]} {
  lappend failures "[llength $unknown] cells of no known threshold voltage, such as [lindex $unknown 0]"
}
if {$share > 32.0} {
  lappend failures [format "SLVT is %.1f%% of cells, above 32%%" $share]
}
finish "$level SLVT share" $failures
