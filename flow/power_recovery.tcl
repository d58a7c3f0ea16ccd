source flow/setup.tcl
read_db $build/5_3_offsets.odb
source flow/parasitics.tcl
if {[llength $corners] > 1} {
  foreach scene $corners {
    read_spef -corner $scene $build/5_2_route.spef
  }
} else {
  read_spef $build/5_2_route.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $routing_layers -clock $clock_layers
source flow/apply_skew.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set stage 5_4_power_before
source flow/report_stage.tcl

# margins
# Setup is read here on the routed wires, within a picosecond of sign-off. The level's keep is the setup slack
# at SS that no change may take an end below, and it also holds what the new wires of a downsized cell may add.
set recovery_setup_margin $recovery_setup_keep
set recovery_hold_margin $route_hold_margin
set recovery_slew_limit [expr {320.0 * (1.0 - $slew_margin / 100.0)}]
set slack_steps {400 300 250 200 170 140 120 100 85 70 60 50 40 30 20 10}

proc signal_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend pins [sta_pin $iterm]
    }
  }
  return $pins
}

proc cell_slack {inst side} {
  set worst 1e30
  foreach pin [signal_pins $inst] {
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc is_dont_use {name} {
  global dont_use
  foreach pattern $dont_use {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# cells that may change
# Clock tree cells, clock gates, the offsets' delay cells, hold buffers, ties and dont_touch cells stay as they are.
set movable {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
    continue
  }
  if {[string match hold* [$inst getName]] || [string match skew_* [$inst getName]] || [string match TIE* $name] ||
      [string match ICG* $name]} {
    continue
  }
  set clock_cell 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_cell 1
    }
  }
  if {!$clock_cell} {
    lappend movable $inst
  }
}

# endpoints near a margin, each of which may lose nothing below it
proc slack_ends {side limit} {
  set ends {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit] {
    dict set ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $ends
}
set ends_before(max) [slack_ends max [expr {$recovery_setup_margin + 20.0}]]
set ends_before(min) [slack_ends min [expr {$recovery_hold_margin + 20.0}]]

# Paths that end under a margin are taken back to where they stood, by undoing the changes of the batch on nets of
# their cells, and then on nets one cell further out. A side input of a path's cell counts too, because the timer
# passes on the worst slew of all inputs.
proc failing_paths {side margin} {
  global ends_before
  set failing {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $margin] {
    set end [get_full_name [get_property $path endpoint]]
    set floor $margin
    if {[dict exists $ends_before($side) $end]} {
      set floor [expr {min($floor, [dict get $ends_before($side) $end])}]
    }
    if {[get_property $path slack] < $floor - 0.01} {
      lappend failing $path
    }
  }
  return $failing
}

proc cell_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets $net 1
      }
    }
  }
  return [dict keys $nets]
}

proc undo_near_paths {batch paths depth} {
  global block
  set insts {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set inst [$block findInst [get_full_name [get_cells -quiet -of_objects [get_property $point pin]]]]
      if {$inst ne "NULL"} {
        dict set insts $inst 1
      }
    }
  }
  set nets [cell_nets [dict keys $insts]]
  for {set level 1} {$level < $depth} {incr level} {
    set outer {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        dict set outer [$iterm getInst] 1
      }
    }
    set nets [cell_nets [dict keys $outer]]
  }
  set near {}
  foreach net $nets {
    dict set near $net 1
  }
  set kept {}
  set undone 0
  foreach change $batch {
    lassign $change inst old
    set hit 0
    foreach net [cell_nets [list $inst]] {
      if {[dict exists $near $net]} {
        set hit 1
        break
      }
    }
    if {$hit} {
      $inst swapMaster $old
      incr undone
    } else {
      lappend kept $change
    }
  }
  return [list $kept $undone]
}

proc slew_misses {batch} {
  global recovery_slew_limit
  set misses {}
  foreach change $batch {
    set inst [lindex $change 0]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[get_property [sta_pin $load] slew_max] > $recovery_slew_limit} {
          lappend misses $change
          break
        }
      }
    }
  }
  return $misses
}

# Changes are made in batches of falling slack. A batch stands once no path that it touches ends under the setup
# margin or loses hold below the hold margin and no load of a changed cell sees a slew over the flow's margin. A cell
# that a batch gave back is not tried again.
proc recover {kind targets} {
  global slack_steps recovery_setup_margin recovery_hold_margin db corners
  set changed {}
  set tried {}
  foreach step $slack_steps {
    set batch {}
    foreach {inst master} $targets {
      if {[dict exists $tried $inst]} {
        continue
      }
      if {[cell_slack $inst max] < $step + $recovery_setup_margin || [cell_slack $inst min] < $recovery_hold_margin} {
        continue
      }
      dict set tried $inst 1
      lappend batch [list $inst [$inst getMaster]]
      $inst swapMaster [$db findMaster $master]
    }
    set undone 0
    for {set round 0} {$round < 20} {incr round} {
      foreach change [slew_misses $batch] {
        lassign $change inst old
        $inst swapMaster $old
        set batch [lsearch -all -inline -not -exact $batch $change]
        incr undone
      }
      set failing [concat [failing_paths max $recovery_setup_margin] [failing_paths min $recovery_hold_margin]]
      if {![llength $failing]} {
        break
      }
      lassign [undo_near_paths $batch $failing 1] batch count
      if {!$count} {
        lassign [undo_near_paths $batch $failing 2] batch count
      }
      incr undone $count
      if {!$count} {
        puts "$kind step $step: [llength $failing] paths under margin that no change touches, so the batch is given back"
        foreach change $batch {
          lassign $change inst old
          $inst swapMaster $old
        }
        incr undone [llength $batch]
        set batch {}
      }
    }
    if {[llength $failing]} {
      error "$kind step $step: paths still under margin after $round rounds"
    }
    puts [format "%s at %s ps of slack: %d changed, %d given back, setup WNS %.1f ps, hold WNS %.1f ps" $kind \
      $step [llength $batch] $undone [stage_slack max [lindex $corners 0]] [stage_slack min [lindex $corners end]]]
    set changed [concat $changed $batch]
  }
  return $changed
}

# threshold voltage back to RVT
# The flavours share their footprint and pins, so the routed wires stay.
set targets {}
foreach inst $movable {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.+)_ASAP7_75t_(L|SL)$} $name -> base flavour]} {
    lappend targets $inst ${base}_ASAP7_75t_R
  }
}
set swapped [recover vt $targets]
set targets {}
foreach inst $movable {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.+)_ASAP7_75t_SL$} $name -> base]} {
    lappend targets $inst ${base}_ASAP7_75t_L
  }
}
set swapped [concat $swapped [recover vt $targets]]

# weaker drive strengths of each function and flavour
# A size name such as x1p5 gives the drive, and the kit's fast variants (f) count a little above their size. A
# weaker cell must also be no wider, since some sizes of one function are drawn differently (XOR2x2 is narrower
# than XOR2x1).
proc drive_of {name} {
  if {![regexp {^(.+?)x([0-9p]+)(f?)_ASAP7_75t_(R|L|SL)$} $name -> base size fast flavour]} {
    return {}
  }
  set drive [expr {[string map {p .} $size] + ($fast eq "f" ? 0.1 : 0.0)}]
  return [list $base $flavour $drive]
}

set family {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    set kind [drive_of [$master getName]]
    if {![llength $kind] || [is_dont_use [$master getName]]} {
      continue
    }
    lassign $kind base flavour drive
    set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    dict lappend family [list $base $flavour $pins] [list $master $drive]
  }
}

proc weaker_master {master} {
  global family
  set kind [drive_of [$master getName]]
  if {![llength $kind]} {
    return ""
  }
  lassign $kind base flavour drive
  set key [list $base $flavour [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]]
  set best ""
  set best_drive 0.0
  foreach entry [expr {[dict exists $family $key] ? [dict get $family $key] : {}}] {
    lassign $entry other other_drive
    if {$other_drive < $drive && $other_drive > $best_drive && [$other getWidth] <= [$master getWidth]} {
      set best $other
      set best_drive $other_drive
    }
  }
  return $best
}

# Wires routed again change the coupling of their neighbours, which the old parasitics do not show, and took up to
# 6 ps of hold from a port net that kept its own wires. Cells are therefore not resized where a route guide of one
# of their nets lies within a micron of a guide of a net on the worst path of an end within 7 ps of the hold margin.
set bin [$block getDbUnitsPerMicron]
proc guide_bins {net reach} {
  global bin
  set bins {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    for {set x [expr {[$box xMin] / $bin - $reach}]} {$x <= [$box xMax] / $bin + $reach} {incr x} {
      for {set y [expr {[$box yMin] / $bin - $reach}]} {$y <= [$box yMax] / $bin + $reach} {incr y} {
        dict set bins $x,$y 1
      }
    }
  }
  return $bins
}

set hold_bins {}
set hold_nets {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max [expr {$recovery_hold_margin + 7.0}]] {
  foreach point [get_property $path points] {
    set net [get_nets -quiet -of_objects [get_property $point pin]]
    if {$net eq ""} {
      continue
    }
    set net [$block findNet [string map {\\ {}} [get_full_name $net]]]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $hold_nets $net]} {
      dict set hold_nets $net 1
      set hold_bins [dict merge $hold_bins [guide_bins $net 1]]
    }
  }
}

proc near_hold_path {inst} {
  global hold_bins
  foreach net [cell_nets [list $inst]] {
    foreach key [dict keys [guide_bins $net 0]] {
      if {[dict exists $hold_bins $key]} {
        return 1
      }
    }
  }
  return 0
}

# downsizing of logic
set resized {}
if {$recovery_downsize} {
  set targets {}
  set near_hold 0
  foreach inst $movable {
    set clocked 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {$clocked} {
      continue
    }
    set weaker [weaker_master [$inst getMaster]]
    if {$weaker eq ""} {
      continue
    }
    if {[near_hold_path $inst]} {
      incr near_hold
      continue
    }
    lappend targets $inst [$weaker getName]
  }
  puts "downsizing: [expr {[llength $targets] / 2}] candidates, $near_hold left out near [dict size $hold_nets] nets of hold paths"
  set resized [recover size $targets]
}

# incremental route of the resized cells
set touched {}
if {[llength $resized]} {
  # The edits are undone and made again inside the incremental session, which follows only what changes in it.
  foreach change $resized {
    lassign $change inst old
    set new([$inst getName]) [$inst getMaster]
    $inst swapMaster $old
  }
  remove_fillers
  global_route -start_incremental
  foreach change $resized {
    set inst [lindex $change 0]
    $inst swapMaster $new([$inst getName])
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }

  # Only the resized cells may move, since every other cell is locked while the placement is made legal.
  set statuses {}
  foreach inst [$block getInsts] {
    dict set statuses $inst [$inst getPlacementStatus]
    if {![info exists new([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $build/reports/congestion_power.rpt
  lassign [split $routing_layers -] bottom_layer top_layer
  set drc_report $build/reports/route_drc_power.rpt
  detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  set drc_file [open $drc_report]
  set violations [regexp -all {violation type} [read $drc_file]]
  close $drc_file
  if {$violations} {
    error "$violations routing violations after the power recovery, in $drc_report"
  }
  if {[check_antennas] > 0} {
    error "antenna violations after the power recovery"
  }
  filler_placement $fill_cells
}

global_connect
check_placement -verbose

set stage 5_4_power
source flow/report_stage.tcl
set report [open $build/reports/5_4_power.rpt a]
puts $report [format "threshold voltage swaps %d, downsized cells %d, rerouted nets %d" \
  [llength $swapped] [llength $resized] [dict size $touched]]
close $report

write_db $build/5_4_power.odb
