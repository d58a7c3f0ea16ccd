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

# mean arrival of the registers of a clock that carry no offset
proc balanced_arrival {clock scheduled} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![dict exists $scheduled [get_full_name $pin]]} {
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

# the net above the leaf from which a branch of the given delay comes nearest the target
proc nearest_ancestor {leaf_net branch_delay target} {
  set best ""
  set best_error 0.0
  foreach ancestor [lrange [clock_ancestors $leaf_net] 1 end] {
    lassign $ancestor net arrival
    set error [expr {abs($arrival + $branch_delay - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  return $best
}

proc apply_offset {offset} {
  global clock_leaf_buffer delay_buffer
  set name [dict get $offset name]
  set amount [dict get $offset amount]
  set sinks [offset_sinks $offset]
  set scheduled {}
  foreach iterm $sinks {
    dict set scheduled [get_full_name [sta_pin $iterm]] 1
  }
  set reference [balanced_arrival [dict get $offset clock] $scheduled]

  # a branch of its own under each leaf net
  set by_net {}
  foreach iterm $sinks {
    dict lappend by_net [$iterm getNet] $iterm
  }
  # Early sinks of one or two to a leaf, such as clock gates, hang on the ancestor net themselves.
  set branches {}
  set direct {}
  set count 0
  dict for {net iterms} $by_net {
    set leaf_arrival [lindex [lindex [clock_ancestors $net] 0] 1]
    if {[dict get $offset direction] eq "early" && [llength $iterms] <= 2} {
      lappend direct [list $iterms $net $leaf_arrival]
      continue
    }
    set pins [lmap iterm $iterms {get_full_name [sta_pin $iterm]}]
    set buffer_cell [expr {[dict get $offset direction] eq "early" ? $clock_leaf_buffer : $delay_buffer}]
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pins] \
      -buffer_name skew_${name}_$count -net_name skew_${name}_$count]
    lappend branches [list [[ord::get_db_block] findInst [get_full_name $buffer]] $net $leaf_arrival]
    incr count
  }
  estimate_parasitics -placement
  set target [expr {$reference - $amount}]

  foreach group $direct {
    lassign $group iterms leaf_net leaf_arrival
    set sink_delay [expr {[mean_arrival [lmap iterm $iterms {sta_pin $iterm}]] - $leaf_arrival}]
    set best [nearest_ancestor $leaf_net $sink_delay $target]
    if {$best ne ""} {
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $best
      }
    }
  }

  if {[dict get $offset direction] eq "early"} {
    # hang each branch on the ancestor that brings it nearest the target
    foreach branch $branches {
      lassign $branch buffer leaf_net leaf_arrival
      set output_net [[$buffer findITerm Y] getNet]
      set branch_delay [expr {[mean_arrival [branch_pins $output_net]] - $leaf_arrival}]
      set best [nearest_ancestor $leaf_net $branch_delay $target]
      if {$best ne ""} {
        set input [$buffer findITerm A]
        $input disconnect
        $input connect $best
      }
    }
  } else {
    # add delay cells in the branch until the offset is reached
    foreach branch $branches {
      lassign $branch buffer leaf_net leaf_arrival
      set stage 0
      while {$stage < 8} {
        estimate_parasitics -placement
        set output_net [[$buffer findITerm Y] getNet]
        if {[mean_arrival [branch_pins $output_net]] - $reference >= $amount} {
          break
        }
        set buffer [[ord::get_db_block] findInst [get_full_name [insert_buffer -buffer_cell $delay_buffer \
          -net [get_nets [string map {\[ \\\[ \] \\\]} [$output_net getName]]] \
          -buffer_name skew_${name}_delay_$stage -net_name skew_${name}_delay_$stage]]]
        incr stage
      }
    }
  }
  foreach branch $branches {
    set_dont_touch [get_cells [string map {\[ \\\[ \] \\\]} [[lindex $branch 0] getName]]]
  }
  estimate_parasitics -placement
}

proc branch_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [sta_pin $iterm]
    }
  }
  return $pins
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
