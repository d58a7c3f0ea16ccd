proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_pins [string map {\[ \\\[ \] \\\]} $name]]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc offset_sinks {offset} {
  set block [ord::get_db_block]
  set sinks {}
  foreach inst [$block getInsts] {
    foreach pattern [dict get $offset registers] {
      if {[string match $pattern [$inst getName]]} {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL"} {
          lappend sinks $clock_pin
        }
        break
      }
    }
  }
  if {![llength $sinks]} {
    error "skew offset [dict get $offset name] matches no register"
  }
  return $sinks
}

# mean arrival of the registers of a clock that carry no offset, macros aside
proc balanced_arrival {clock scheduled} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![dict exists $scheduled [get_full_name $pin]] && ![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend pins $pin
    }
  }
  return [mean_arrival $pins]
}

# clock nets from the leaf up to the root, each with the arrival at its driver
proc clock_ancestors {net} {
  set chain {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend chain [list $net [get_property [sta_pin $driver] arrival_max_rise]]
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $chain
}

proc is_gate {iterm} {
  return [string match ICG* [[[$iterm getInst] getMaster] getName]]
}

# Registers get their offset as a latency that the tree builds in, so this runs before the tree.
proc request_offset_latencies {} {
  global skew_schedule level
  foreach offset $skew_schedule {
    if {[dict get $offset level] ne $level} {
      continue
    }
    set pins {}
    foreach iterm [offset_sinks $offset] {
      if {![is_gate $iterm]} {
        lappend pins [sta_pin $iterm]
      }
    }
    if {[llength $pins]} {
      set sign [expr {[dict get $offset direction] eq "early" ? -1 : 1}]
      set_clock_latency [expr {$sign * [dict get $offset amount]}] $pins
    }
  }
}

# Clock gates are sinks of one pin each, so after the tree each is hung on the net above its leaf whose
# arrival brings it nearest the planned offset, and then a level up or down while it misses by more than the
# tolerance.
proc hang_offset_gates {} {
  global skew_schedule level offset_tolerance delay_buffer
  foreach offset $skew_schedule {
    if {[dict get $offset level] ne $level} {
      continue
    }
    set gates [lmap iterm [offset_sinks $offset] {expr {[is_gate $iterm] ? $iterm : [continue]}}]
    if {![llength $gates]} {
      continue
    }
    if {[dict get $offset direction] ne "early"} {
      error "skew offset [dict get $offset name]: a late offset at a clock gate is not supported"
    }
    set scheduled {}
    foreach iterm $gates {
      dict set scheduled [get_full_name [sta_pin $iterm]] 1
    }
    set target [expr {[balanced_arrival [dict get $offset clock] $scheduled] - [dict get $offset amount]}]
    set hung {}
    foreach iterm $gates {
      set chain [clock_ancestors [$iterm getNet]]
      set wire [expr {[get_property [sta_pin $iterm] arrival_max_rise] - [lindex $chain 0 1]}]
      set best 0
      set best_error 1e9
      for {set index 1} {$index < [llength $chain]} {incr index} {
        set error [expr {abs([lindex $chain $index 1] + $wire - $target)}]
        if {$error < $best_error} {
          set best $index
          set best_error $error
        }
      }
      $iterm disconnect
      $iterm connect [lindex $chain $best 0]
      lappend hung [list $iterm $chain $best]
    }
    for {set round 0} {$round < 3} {incr round} {
      estimate_parasitics -placement
      set moved 0
      set next {}
      foreach gate $hung {
        lassign $gate iterm chain index
        set miss [expr {[get_property [sta_pin $iterm] arrival_max_rise] - $target}]
        set step 0
        if {$miss < -$offset_tolerance && $index > 1} {
          set step -1
        } elseif {$miss > $offset_tolerance && $index < [llength $chain] - 1} {
          set step 1
        }
        if {$step} {
          incr index $step
          $iterm disconnect
          $iterm connect [lindex $chain $index 0]
          incr moved
        }
        lappend next [list $iterm $chain $index]
      }
      set hung $next
      if {!$moved} {
        break
      }
    }

    # Where the levels of the tree lie further apart than the tolerance, a gate left early gets delay cells.
    set count 0
    foreach gate $hung {
      set iterm [lindex $gate 0]
      while {[get_property [sta_pin $iterm] arrival_max_rise] - $target < -$offset_tolerance / 2.0 && $count < 32} {
        set name skew_[dict get $offset name]_$count
        insert_buffer -buffer_cell $delay_buffer -load_pins [sta_pin $iterm] -buffer_name $name -net_name $name
        estimate_parasitics -placement
        incr count
      }
    }
  }
  estimate_parasitics -placement
}

# takes out the delay cell that drives a gate's clock pin
proc remove_delay_cell {iterm} {
  set output [$iterm getNet]
  set driver [lindex [lmap pin [$output getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
  set cell [$driver getInst]
  set input [[$cell findITerm A] getNet]
  $iterm disconnect
  $iterm connect $input
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
}

proc gate_miss {iterm target} {
  return [expr {[get_property [sta_pin $iterm] arrival_max_rise] - $target}]
}

proc mean_miss {gates target} {
  set sum 0.0
  foreach iterm $gates {
    set sum [expr {$sum + [gate_miss $iterm $target]}]
  }
  return [expr {$sum / [llength $gates]}]
}

# The gates are hung on placement estimates, and routed wires move the offset, which is their mean arrival, by more
# than the tolerance. Once the wires are routed globally the offset is measured again. While it lies early by more
# than a third of the tolerance, the earliest gate gets the delay cell that brings the offset nearest the plan; while
# it lies late, the latest gate climbs a level of the tree, dropping a delay cell of its own first. A gate moves only
# where the offset comes nearer the plan, because each gate that is made later also takes hold margin from the
# registers that feed its SRAM.
proc trim_offset_gates {parasitics} {
  global skew_schedule level offset_tolerance trim_buffers
  foreach offset $skew_schedule {
    if {[dict get $offset level] ne $level} {
      continue
    }
    set gates [lmap iterm [offset_sinks $offset] {expr {[is_gate $iterm] ? $iterm : [continue]}}]
    if {![llength $gates]} {
      continue
    }
    set scheduled {}
    foreach iterm $gates {
      dict set scheduled [get_full_name [sta_pin $iterm]] 1
    }
    set target [expr {[balanced_arrival [dict get $offset clock] $scheduled] - [dict get $offset amount]}]
    set before [mean_miss $gates $target]
    set delayed 0
    set raised 0
    for {set step 0} {$step < 16} {incr step} {
      set miss [mean_miss $gates $target]
      if {abs($miss) <= $offset_tolerance / 3.0} {
        break
      }
      set order [lsort -real -index 1 [lmap iterm $gates {list $iterm [gate_miss $iterm $target]}]]
      if {$miss < 0} {
        set iterm [lindex $order 0 0]
        set name skew_trim_[dict get $offset name]_$delayed
        set best ""
        set best_miss $miss
        foreach cell $trim_buffers {
          insert_buffer -buffer_cell $cell -load_pins [sta_pin $iterm] -buffer_name $name -net_name $name
          estimate_parasitics $parasitics
          set trial [mean_miss $gates $target]
          if {abs($trial) < abs($best_miss)} {
            set best $cell
            set best_miss $trial
          }
          remove_delay_cell $iterm
          estimate_parasitics $parasitics
        }
        if {$best eq ""} {
          break
        }
        insert_buffer -buffer_cell $best -load_pins [sta_pin $iterm] -buffer_name $name -net_name $name
        estimate_parasitics $parasitics
        incr delayed
      } else {
        set iterm [lindex $order end 0]
        set net [$iterm getNet]
        set chain [clock_ancestors $net]
        if {[llength $chain] < 2} {
          break
        }
        $iterm disconnect
        $iterm connect [lindex $chain 1 0]
        estimate_parasitics $parasitics
        if {abs([mean_miss $gates $target]) >= abs($miss)} {
          $iterm disconnect
          $iterm connect $net
          estimate_parasitics $parasitics
          break
        }
        incr raised

        # a delay cell left without loads goes
        if {[$net getITermCount] == 1} {
          set driver [[lindex [$net getITerms] 0] getInst]
          if {[string match skew_* [$driver getName]]} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
          }
        }
      }
    }
    puts [format "skew offset %s trimmed: %d delay cells, %d gates raised a level, mean miss %.1f ps before, %.1f ps after" \
      [dict get $offset name] $delayed $raised $before [mean_miss $gates $target]]
  }
}

# On the routed layout the offset's delay cells change threshold voltage, one swap at a time, each the one that brings
# the mean arrival of the gates nearest the plan, while the offset misses by more than a third of the tolerance.
proc tune_offset_cells {} {
  global skew_schedule level offset_tolerance trim_buffers
  set block [ord::get_db_block]
  set db [ord::get_db]
  foreach offset $skew_schedule {
    if {[dict get $offset level] ne $level} {
      continue
    }
    set gates [lmap iterm [offset_sinks $offset] {expr {[is_gate $iterm] ? $iterm : [continue]}}]
    if {![llength $gates]} {
      continue
    }
    set scheduled {}
    foreach iterm $gates {
      dict set scheduled [get_full_name [sta_pin $iterm]] 1
    }
    set cells [lmap inst [$block getInsts] {
      expr {[string match "skew_*[dict get $offset name]_*" [$inst getName]] ? $inst : [continue]}
    }]
    set target [expr {[balanced_arrival [dict get $offset clock] $scheduled] - [dict get $offset amount]}]
    set before [mean_miss $gates $target]
    set swaps 0
    while {$swaps < 2 * [llength $cells]} {
      set miss [mean_miss $gates $target]
      if {abs($miss) <= $offset_tolerance / 3.0} {
        break
      }
      set best ""
      set best_miss $miss
      foreach inst $cells {
        set kept [$inst getMaster]
        foreach cell $trim_buffers {
          if {$cell eq [$kept getName]} {
            continue
          }
          $inst swapMaster [$db findMaster $cell]
          set trial [mean_miss $gates $target]
          if {abs($trial) < abs($best_miss)} {
            set best [list $inst $cell]
            set best_miss $trial
          }
          $inst swapMaster $kept
        }
      }
      if {$best eq ""} {
        break
      }
      [lindex $best 0] swapMaster [$db findMaster [lindex $best 1]]
      incr swaps
    }
    puts [format "skew offset %s tuned: %d swaps among %d delay cells, mean miss %.1f ps before, %.1f ps after" \
      [dict get $offset name] $swaps [llength $cells] $before [mean_miss $gates $target]]
  }
}

# A clock that crosses to another is delayed at its root until its registers meet the other's mean arrival.
proc balance_clock {clock reference} {
  global delay_buffer
  set target [balanced_arrival $reference {}]
  set pins [all_registers -clock $clock -clock_pins]
  set root [[[ord::get_db_block] findBTerm $clock] getNet]
  for {set stage 0} {$stage < 40} {incr stage} {
    if {[mean_arrival $pins] >= $target - 10} {
      break
    }
    set buffer [insert_buffer -buffer_cell $delay_buffer -net [get_nets [$root getName]] \
      -buffer_name balance_${clock}_$stage -net_name balance_${clock}_$stage]
    set_dont_touch $buffer
    estimate_parasitics -placement
  }
  puts [format "clock %s balanced to %s: %d delay cells, mean arrival %.1f ps against %.1f ps" \
    $clock $reference $stage [mean_arrival $pins] $target]
}

proc report_skew_schedule {} {
  global skew_schedule level
  foreach offset $skew_schedule {
    if {[dict get $offset level] ne $level} {
      continue
    }
    set sinks [offset_sinks $offset]
    set pins [lmap iterm $sinks {sta_pin $iterm}]
    set scheduled {}
    foreach pin $pins {
      dict set scheduled [get_full_name $pin] 1
    }
    set reference [balanced_arrival [dict get $offset clock] $scheduled]
    set measured [expr {$reference - [mean_arrival $pins]}]
    if {[dict get $offset direction] eq "late"} {
      set measured [expr {-$measured}]
    }
    puts [format "skew offset %s: %d registers, planned %.0f ps %s, measured %.1f ps (balanced sinks %.1f ps)" \
      [dict get $offset name] [llength $sinks] [dict get $offset amount] [dict get $offset direction] \
      $measured $reference]
  }
}
