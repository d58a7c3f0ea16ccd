set failures {}

# constraints
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|does nothing|matches nothing} $line]} {
    lappend failures "constraint: $line"
  }
}
with_output_to_variable setup_log {
  check_setup -unconstrained_endpoints -no_clock -verbose
}
puts -nonewline $setup_log

# Spare flops keep their clock pins tied low until an ECO uses them, so their pins are taken out of each
# warning's list. A warning stands if anything else is left in it.
set warnings {}
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning} $line]} {
    lappend warnings [list $line {}]
  } elseif {[llength $warnings] && [regexp {^\s+(\S+)$} $line -> item]} {
    lset warnings end 1 [concat [lindex $warnings end 1] [list $item]]
  }
}
set spare_pins 0
foreach entry $warnings {
  lassign $entry line items
  set others [lsearch -all -inline -not -glob $items ${spare_prefix}*]
  incr spare_pins [expr {[llength $items] - [llength $others]}]
  if {![llength $items]} {
    lappend failures "timing: $line"
  } elseif {[llength $others]} {
    lappend failures "timing: $line, [llength $others] of them not on spare cells, such as [lindex $others 0]"
  }
}
puts "design checks: $spare_pins pins of spare cells left out of the constraint warnings"

# macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  if {[$inst getOrient] ni $macro_orientations} {
    lappend failures "macro: $name is turned to [$inst getOrient]"
  }
  foreach other [lrange $macros [lsearch -exact $macros $inst]+1 end] {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply: $net grid: $message"
  }
}

# clock gates open in shift
# A test enable may reach scan_en through buffers and pairs of inverters only, the kit's clock inverters among them,
# which timing-driven placement uses when it rebuffers scan_en.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
foreach inst [$block getInsts] {
  if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm $clock_gate_test_pin] getNet]
  set driver ""
  set inverted 0
  while {$net ne "NULL" && $net ne $scan_enable} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(?:CK)?(BUF|INV)} [[$driver getMaster] getName] -> kind]} {
      break
    }
    set inverted [expr {$inverted ^ ($kind eq "INV")}]
    set net [[$driver findITerm A] getNet]
  }
  if {$net ne $scan_enable || $inverted} {
    set source [expr {$net eq "NULL" ? "nothing" : $net eq $scan_enable ? "an inverted $scan_enable_port" :
      $driver eq "" ? "net [$net getName]" : "[$driver getName] ([[$driver getMaster] getName])"}]
    lappend failures "scan: test enable of clock gate [$inst getName] comes from $source, not $scan_enable_port"
  }
}

foreach failure [lrange $failures 0 49] {
  puts "CHECK FAILED $failure"
}
if {[llength $failures] && !([info exists ::env(FLOW_CHECKS)] && $::env(FLOW_CHECKS) eq "report")} {
  error "[llength $failures] design checks failed"
}
if {![llength $failures]} {
  puts "design checks passed"
}
