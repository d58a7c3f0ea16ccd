source flow/setup.tcl
read_db $build/2_1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# plain flops to scan flops
# The scan twins have two more pins, so each flop is made anew under its own name.
# Until the chains are stitched after placement, each scan input is tied back to its own output,
# which keeps every input driven without a long tie net.
set swapped 0
set skipped 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $cell -> base suffix]} {
    continue
  }
  if {![dict exists $scan_flop_map $base]} {
    continue
  }
  if {[string match $scan_skip_pattern [$inst getName]]} {
    incr skipped
    continue
  }
  set scan_master [$db findMaster [dict get $scan_flop_map $base]$suffix]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan: $swapped flops swapped, $skipped kept out of the chains"

write_db $build/2_2_scan.odb
