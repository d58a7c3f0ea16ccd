source scripts/check_report.tcl
source scripts/read_layout.tcl

# Hold repair names each buffer it inserts hold<N>, and the hold mend after routing hold_mend_<N>, so the name
# picks them out. Anything else under that name would make the figure wrong, so such a cell fails the check.
set hold_pattern {^hold([0-9]+|_mend_[0-9]+)$}
set buffer_pattern {^(BUF|HB)}

set cell_area 0.0
set hold_area 0.0
set hold_count 0
set strangers {}
foreach inst $logic_cells {
  set master [$inst getMaster]
  set area [area_um2 $master]
  set cell_area [expr {$cell_area + $area}]
  if {![regexp $hold_pattern [$inst getName]]} {
    continue
  }
  if {![regexp $buffer_pattern [$master getName]]} {
    lappend strangers "[$inst getName] ([$master getName])"
    continue
  }
  incr hold_count
  set hold_area [expr {$hold_area + $area}]
}
set share [expr {100.0 * $hold_area / $cell_area}]

report [format "%s: %d hold buffers, %.1f um2 of %.1f um2 cell area, %.2f%%, %d spare cells apart" \
  $level $hold_count $hold_area $cell_area $share [llength $spare_cells]]

set failures {}
if {[llength $strangers]} {
  lappend failures "[llength $strangers] cells named as hold buffers are not buffers: [lrange $strangers 0 4]"
}
if {$share >= 10.0} {
  lappend failures [format "hold buffers take %.2f%% of cell area, not under 10%%" $share]
}
finish "$level hold buffer area" $failures
