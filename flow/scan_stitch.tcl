set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $port_buffer]

# port buffers stand at their pins
proc add_buffer {input output name port} {
  global block buffer_master
  set buffer [odb::dbInst_create $block $buffer_master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set pin [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# flops of each clock
set clock_flops {}
foreach chain $scan_chains {
  foreach clock [lindex $chain 1] {
    if {[dict exists $clock_flops $clock]} {
      continue
    }
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[string match ${spare_prefix}* [$inst getName]]} {
        continue
      }
      if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
      }
    }
    dict set clock_flops $clock $flops
  }
}

# segment lengths
# A clock that appears in one chain gives it all its flops. The flops of a clock that several chains share are dealt
# one at a time to the shortest of those chains, so that the chains come out equal where the table allows it.
set lengths {}
set sharing {}
foreach chain $scan_chains {
  set index [lindex $chain 0]
  dict set lengths $index 0
  foreach clock [lindex $chain 1] {
    dict lappend sharing $clock $index
  }
}
set shares {}
dict for {clock indexes} $sharing {
  if {[llength $indexes] == 1} {
    dict set shares $clock,$indexes [llength [dict get $clock_flops $clock]]
    dict incr lengths $indexes [llength [dict get $clock_flops $clock]]
  }
}
dict for {clock indexes} $sharing {
  if {[llength $indexes] == 1} {
    continue
  }
  foreach index $indexes {
    dict set shares $clock,$index 0
  }
  foreach flop [dict get $clock_flops $clock] {
    set shortest [lindex $indexes 0]
    foreach index $indexes {
      if {[dict get $lengths $index] < [dict get $lengths $shortest]} {
        set shortest $index
      }
    }
    dict incr lengths $shortest
    dict incr shares $clock,$shortest
  }
}

# segments ordered along rows
# A clock's flops are split among its chains in bands from north to south. Rows are taken in bands and walked in
# alternate directions, starting at the end nearest the segment before, and first synchronizer stages go to the front
# so that no segment ends on one.
set band [expr {round($scan_band * $dbu)}]
dict for {clock flops} $clock_flops {
  dict set clock_flops $clock [lsort -integer -decreasing -index 2 $flops]
}
foreach chain $scan_chains {
  set index [lindex $chain 0]
  set segments {}
  set previous_y ""
  foreach clock [lindex $chain 1] {
    set share [dict get $shares $clock,$index]
    set flops [dict get $clock_flops $clock]
    set group [lrange $flops 0 $share-1]
    dict set clock_flops $clock [lrange $flops $share end]
    if {![llength $group]} {
      continue
    }
    set rows {}
    foreach flop $group {
      dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
    }
    set row_order [lsort -integer -decreasing [dict keys $rows]]
    if {$previous_y ne "" && abs($previous_y - [lindex $group end 2]) < abs($previous_y - [lindex $group 0 2])} {
      set row_order [lreverse $row_order]
    }
    set order {}
    set first_stages {}
    set direction -increasing
    foreach row $row_order {
      foreach flop [lsort -integer $direction -index 1 [dict get $rows $row]] {
        if {[string match $scan_sync_pattern [[lindex $flop 0] getName]]} {
          lappend first_stages [lindex $flop 0]
        } else {
          lappend order [lindex $flop 0]
        }
      }
      set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
    }
    set order [concat $first_stages $order]
    lappend segments $order
    set previous_y [lindex [[lindex $order end] getLocation] 1]
  }
  dict set chain_segments $index $segments
}

set stitched 0
set latch_master [[ord::get_db] findMaster $scan_lockup_latch]
foreach chain $scan_chains {
  lassign $chain index clocks tail
  set segments [dict get $chain_segments $index]
  if {![llength $segments]} {
    continue
  }
  set order [concat {*}$segments]
  set last [lindex $order end]

  # chain head
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set head [odb::dbNet_create $block scan_head_$index]
  add_buffer [$scan_in getNet] $head scan_in_buffer_$index $scan_in

  # links, with a lock-up latch where the chain changes clock
  # The latch is clocked by the flop before it and opens on that clock's falling edge, so the next flop, on
  # another tree, takes the bit half a period after it is launched and its hold is met whatever the two trees' skew.
  set link $head
  set previous ""
  set crossing 0
  foreach segment $segments {
    if {$previous ne ""} {
      incr crossing
      set clock_net [[$previous findITerm CLK] getNet]
      set latch [odb::dbInst_create $block $latch_master scan_lockup_${index}_$crossing]
      [$latch findITerm D] connect $link
      [$latch findITerm CLK] connect $clock_net
      set link [odb::dbNet_create $block scan_lockup_${index}_${crossing}_out]
      [$latch findITerm Q] connect $link
      lassign [$previous getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      puts "scan chain $index: lock-up latch [$latch getName] on [$clock_net getName] after [$previous getName]"
    }
    foreach flop $segment {
      [$flop findITerm SI] connect $link
      set link [[$flop findITerm QN] getNet]
      set previous $flop
    }
  }

  # chain tail
  set last_net [[$last findITerm QN] getNet]
  set scan_out [$block findBTerm $tail]
  set old [$scan_out getNet]
  set out [odb::dbNet_create $block scan_tail_$index]
  $scan_out connect $out
  add_buffer $last_net $out scan_out_buffer_$index $scan_out

  # drop the tie and buffers that held the output low
  # The old net keeps the port's name, so a driver left on it shows in every written netlist as a
  # second driver of the port. Nets are swept back from the port while nothing else reads them.
  set dead [list $old]
  while {[llength $dead]} {
    set net [lindex $dead 0]
    set dead [lrange $dead 1 end]
    if {[llength [$net getBTerms]]} {
      continue
    }
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads} {
      continue
    }
    foreach inst $drivers {
      if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
        error "scan port $tail was driven by [$inst getName], which is not a tie or buffer"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend dead [$iterm getNet]
        }
      }
      puts "scan: removed [$inst getName] from the tie of $tail"
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
  incr stitched [llength $order]
  puts "scan chain $index on $clocks: [llength $order] flops, $crossing lock-up latches, ends at $tail"
}
puts "scan: $stitched flops stitched"
