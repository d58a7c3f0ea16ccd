source flow/read_def.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
set notes {}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# instances by kind
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
lappend notes [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * $utilization}] $cell_area $macro_area $core_area]

# utilization
if {[info exists placement_utilization_range]} {
  lassign $placement_utilization_range low high
  if {$utilization < $low || $utilization > $high} {
    lappend failures [format "utilization %.1f%% is outside %.0f%% to %.0f%%" \
      [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
  }
}

# macro orientation and keep-outs
foreach inst $macros {
  set name [$inst getName]
  if {[$inst getOrient] ni $macro_orientations} {
    lappend failures "$name is placed [$inst getOrient], not one of $macro_orientations"
  }
  set box [$inst getBBox]
  set keepout [odb::Rect]
  $keepout init [expr {[$box xMin] - round($macro_halo_x * $dbu)}] [expr {[$box yMin] - round($macro_halo_y * $dbu)}] \
    [expr {[$box xMax] + round($macro_halo_x * $dbu)}] [expr {[$box yMax] + round($macro_halo_y * $dbu)}]
  set intruders 0
  foreach cell $cells {
    if {[overlaps [$cell getBBox] $keepout]} {
      incr intruders
    }
  }
  if {$intruders} {
    lappend failures "$intruders cells lie within the keep-out of $name"
  }
}

# SRAM pin edges face wide channels
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$inst getBBox]
  set facing_west [expr {[$inst getOrient] in {R0 MX}}]
  set room [expr {$facing_west ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
      continue
    }
    if {$facing_west && [$other_box xMax] <= [$box xMin]} {
      set room [expr {min($room, [$box xMin] - [$other_box xMax])}]
    } elseif {!$facing_west && [$other_box xMin] >= [$box xMax]} {
      set room [expr {min($room, [$other_box xMin] - [$box xMax])}]
    }
  }
  if {[um $room] < $sram_min_channel} {
    lappend failures [format "pin edge of %s faces %.2f um, under %.1f um" [$inst getName] [um $room] $sram_min_channel]
  }
}

# pin sides
proc pin_side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == [$die xMin]} {
    return left
  } elseif {[$box xMax] == [$die xMax]} {
    return right
  } elseif {[$box yMax] == [$die yMax]} {
    return top
  } elseif {[$box yMin] == [$die yMin]} {
    return bottom
  }
  return inside
}
source scripts/check_floorplan_$level.tcl

# scan flops
# Spare flops are scan flops too, but they stay out of the chains with every input tied low.
set plain 0
set scan 0
set loose 0
set spare_flops {}
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
foreach cell $cells {
  set master [[$cell getMaster] getName]
  set name [$cell getName]
  if {[regexp {^DFFHQN} $master] && ![string match $scan_skip_pattern $name]} {
    incr plain
  }
  if {![regexp {^SDFH} $master]} {
    continue
  }
  if {[string match ${spare_prefix}* $name]} {
    lappend spare_flops $cell
    continue
  }
  incr scan
  set net [[$cell findITerm SE] getNet]
  set hops 0
  set inversions 0
  while {$net ne "NULL" && $net ne $scan_enable_net && $hops < 16} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    # repair may drive the enable through the kit's clock inverters too
    if {$driver eq "" || ![regexp {^(?:CK)?(BUF|INV)} [[$driver getMaster] getName] -> kind]} {
      break
    }
    if {$kind eq "INV"} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
    incr hops
  }
  if {$net ne $scan_enable_net || $inversions % 2} {
    incr loose
  }
}
lappend notes "scan flops $scan, plain flops left $plain, spare flops [llength $spare_flops]"
if {$plain} {
  lappend failures "$plain flops were not swapped to scan flops"
}
if {$loose} {
  lappend failures "$loose scan flops are not enabled by $scan_enable_port"
}

# scan chains
proc next_stop {net} {
  global scan_lockup_latch
  set nets [list $net]
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^SDFH} [$master getName]] && $pin eq "SI"} {
          return [list flop $inst]
        } elseif {[string match $scan_lockup_latch [$master getName]] && $pin eq "D"} {
          return [list latch $inst]
        } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
          return [list block [[$inst findITerm "scan_out\[$index\]"] getNet]]
        } elseif {[regexp {^(BUF|INV)} [$master getName]] && [$iterm isInputSignal]} {
          lappend further [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  return [list none {}]
}

set chained {}
foreach chain $scan_chains {
  set index [lindex $chain 0]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set latches 0
  set end "nothing"
  while {$net ne "NULL" && $length <= [llength $cells]} {
    lassign [next_stop $net] kind target
    if {$kind eq "flop"} {
      dict set chained [$target getName] $index
      incr length
      set net [[$target findITerm QN] getNet]
    } elseif {$kind eq "latch"} {
      incr latches
      set net [[$target findITerm Q] getNet]
    } elseif {$kind eq "block"} {
      set net $target
    } else {
      set end [expr {$kind eq "port" ? $target : "an open scan input"}]
      break
    }
  }
  lappend notes "scan chain $index: $length flops, $latches lock-up latches, ends at $end"
  if {$latches != [llength [lindex $chain 1]] - 1} {
    lappend failures "scan chain $index has $latches lock-up latches for [llength [lindex $chain 1]] clocks"
  }
  if {$end ne "scan_out\[$index\]" || $length == 0} {
    lappend failures "scan chain $index from scan_in\[$index\] ends at $end after $length flops"
  }
}
set spares_chained 0
foreach cell $spare_flops {
  if {[dict exists $chained [$cell getName]]} {
    incr spares_chained
  }
}
if {$spares_chained} {
  lappend failures "$spares_chained spare flops are in a chain"
}
if {$scan != [dict size $chained] - $spares_chained} {
  lappend failures "[expr {$scan - [dict size $chained] + $spares_chained}] scan flops are in no chain"
}

# routing layers
set limits [open signoff/$level.limits.toml]
regexp {top_layer\s*=\s*"(M\d)"} [read $limits] -> limit_layer
close $limits
set routing_top [lindex [split $routing_layers -] 1]
if {[string range $routing_top 1 end] > [string range $limit_layer 1 end]} {
  lappend failures "signal routing reaches $routing_top, above $limit_layer"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[string range $layer 1 end] > [string range $limit_layer 1 end]} {
        lappend failures "pin [$bterm getName] is on $layer, above $limit_layer"
      }
    }
  }
}

foreach note $notes {
  puts "floorplan: $note"
}
foreach failure $failures {
  puts "FLOORPLAN FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "FLOORPLAN PASS $level"
