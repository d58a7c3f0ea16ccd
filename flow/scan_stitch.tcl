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

# flops of each chain, ordered along rows
# Rows are taken in bands and walked in alternate directions, and first synchronizer stages go to
# the front so that no chain ends on one.
set band [expr {round($scan_band * $dbu)}]
set chain_flops {}
foreach chain $scan_chains {
  lassign $chain index clock tail
  dict lappend chain_flops $clock $index
}
dict for {clock indexes} $chain_flops {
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

set stitched 0
dict for {clock indexes} $chain_flops {
  set flops [lsort -integer -decreasing -index 2 [dict get $clock_flops $clock]]
  set share [expr {int(ceil([llength $flops] / double([llength $indexes])))}]
  foreach index $indexes {
    set group [lrange $flops 0 $share-1]
    set flops [lrange $flops $share end]
    set rows {}
    foreach flop $group {
      dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
    }
    set order {}
    set first_stages {}
    set direction -increasing
    foreach row [lsort -integer -decreasing [dict keys $rows]] {
      foreach flop [lsort -integer $direction -index 1 [dict get $rows $row]] {
        if {[string match $scan_sync_pattern [[lindex $flop 0] getName]]} {
          lappend first_stages [lindex $flop 0]
        } else {
          lappend order [lindex $flop 0]
        }
      }
      set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
    }
    dict set chain_order $index [concat $first_stages $order]
  }
}

foreach chain $scan_chains {
  lassign $chain index clock tail
  set order [dict get $chain_order $index]
  if {![llength $order]} {
    continue
  }
  set first [lindex $order 0]
  set last [lindex $order end]

  # chain head
  if {[string match */* $tail]} {
    lassign [split $tail /] tail_inst tail_pin
    set tail_iterm [[$block findInst $tail_inst] findITerm $tail_pin]
    set head [$tail_iterm getNet]
  } else {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set head [odb::dbNet_create $block scan_head_$index]
    add_buffer [$scan_in getNet] $head scan_in_buffer_$index $scan_in
  }
  [$first findITerm SI] connect $head

  # links
  set previous $first
  foreach flop [lrange $order 1 end] {
    [$flop findITerm SI] connect [[$previous findITerm QN] getNet]
    set previous $flop
  }

  # chain tail
  set last_net [[$last findITerm QN] getNet]
  if {[string match */* $tail]} {
    $tail_iterm connect $last_net
  } else {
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
  }
  incr stitched [llength $order]
  puts "scan chain $index on $clock: [llength $order] flops, ends at $tail"
}
puts "scan: $stitched flops stitched"
