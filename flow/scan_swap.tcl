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

# clock gates open in shift
# Synthesis ties the test enable of the gates that it infers low. Each one is moved onto scan_en, because
# the flops behind a closed gate would not shift. A test enable driven by anything but a tie cell stops the flow.
set gates 0
set moved 0
set released {}
foreach inst [$block getInsts] {
  if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set test_enable [$inst findITerm $clock_gate_test_pin]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        error "scan: test enable of clock gate [$inst getName] is driven by [[$iterm getInst] getName]"
      }
    }
    if {[llength [$net getBTerms]]} {
      error "scan: test enable of clock gate [$inst getName] is on port net [$net getName]"
    }
    lappend released $net
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr moved
}

# ties left without loads
foreach net [lsort -unique $released] {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {!$loads} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

foreach inst [$block getInsts] {
  if {[string match $clock_gate_pattern [[$inst getMaster] getName]] &&
      [[$inst findITerm $clock_gate_test_pin] getNet] ne $scan_enable} {
    error "scan: clock gate [$inst getName] is not enabled by $scan_enable_port"
  }
}
puts "scan: $gates clock gates on $scan_enable_port, $moved of them moved from a tie"

write_db $build/2_2_scan.odb
