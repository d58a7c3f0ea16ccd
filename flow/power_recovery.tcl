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

# incremental route of changed cells
# The edits are undone and made again inside the incremental session, which follows only what changes in it. Only
# the changed cells may move, since every other cell is locked while the placement is made legal.
proc route_changes {changes} {
  global block build routing_layers fill_cells
  foreach change $changes {
    lassign $change inst old new
    $inst swapMaster $old
  }
  remove_fillers
  global_route -start_incremental
  set touched {}
  set moved {}
  foreach change $changes {
    lassign $change inst old new
    $inst swapMaster $new
    dict set moved $inst 1
    foreach net [cell_nets [list $inst]] {
      dict set touched [$net getName] $net
    }
  }
  set statuses {}
  foreach inst [$block getInsts] {
    dict set statuses $inst [$inst getPlacementStatus]
    if {![dict exists $moved $inst] && [$inst getPlacementStatus] eq "PLACED"} {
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
  return [dict size $touched]
}

# Extraction of the routed wires, as for sign-off, into this session. The cut resistances are set in ohms for the
# extractor and put back afterwards, because the estimates read the kit's kilohms.
proc extract_routed {} {
  global platform build corners
  set rc_file [open $platform/setRC.tcl]
  set rc_text [read $rc_file]
  close $rc_file
  set kept {}
  foreach {line layer kilohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $rc_text] {
    set cut [[ord::get_db_tech] findLayer $layer]
    lappend kept $cut [$cut getResistance]
    $cut setResistance [expr {$kilohms * 1000.0}]
  }
  define_process_corner -ext_model_index 0 rules
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/5_4_power_check.spef
  foreach {cut resistance} $kept {
    $cut setResistance $resistance
  }
  if {[llength $corners] > 1} {
    foreach scene $corners {
      read_spef -corner $scene $build/5_4_power_check.spef
    }
  } else {
    read_spef $build/5_4_power_check.spef
  }
}

# Ends that lost slack on the new wires
# The rerouted nets move their neighbours' coupling, which the parasitics from before the change do not show. The
# layout is therefore extracted here before the resized cells go in and again after their route, and the
# difference is added to the slack on the stage's parasitics, so that the extractor's own offset from sign-off
# cancels. An end may not fall below its margin, or below where it stood if it was already under it. Setup may
# read up to 0.5 ps under its keep, because nets routed again after their changes are given back take other wires
# than before, which left two lane ends 0.3 ps under the keep with every change given back. Hold has no allowance.
proc lost_paths {} {
  global unchanged extracted_before ends_before recovery_setup_margin recovery_hold_margin
  set lost {}
  foreach side {max min} margin [list $recovery_setup_margin $recovery_hold_margin] \
      allowance {0.5 0.01} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max [expr {$margin + 40.0}]] {
      set end [get_full_name [get_property $path endpoint]]
      set after [get_property $path slack]
      set estimate $after
      if {[dict exists $unchanged($side) $end] && [dict exists $extracted_before($side) $end]} {
        set estimate [expr {[dict get $unchanged($side) $end] + $after - [dict get $extracted_before($side) $end]}]
      }
      set floor $margin
      if {[dict exists $ends_before($side) $end]} {
        set floor [expr {min($floor, [dict get $ends_before($side) $end])}]
      }
      if {$estimate < $floor - $allowance} {
        lappend lost [list $path $side $end $estimate $floor]
      }
    }
  }
  return $lost
}

# changes whose nets run within a micron of a net of the path, or lie on it
proc changes_near {changes path} {
  global block
  set bins {}
  foreach point [get_property $path points] {
    set net [get_nets -quiet -of_objects [get_property $point pin]]
    if {$net eq ""} {
      continue
    }
    set net [$block findNet [string map {\\ {}} [get_full_name $net]]]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      set bins [dict merge $bins [guide_bins $net 1]]
    }
  }
  set near {}
  foreach change $changes {
    foreach net [cell_nets [list [lindex $change 0]]] {
      if {[llength [lmap key [dict keys [guide_bins $net 0]] {expr {[dict exists $bins $key] ? 1 : [continue]}}]]} {
        lappend near $change
        break
      }
    }
  }
  return $near
}

set touched 0
set check_rounds 0
set lost_count 0
set undone_count 0
if {[llength $resized]} {
  set changes [lmap change $resized {list {*}$change [[lindex $change 0] getMaster]}]
  foreach change $changes {
    lassign $change inst old new
    $inst swapMaster $old
  }
  foreach side {max min} margin [list $recovery_setup_margin $recovery_hold_margin] {
    set unchanged($side) [slack_ends $side [expr {$margin + 60.0}]]
  }
  extract_routed
  foreach side {max min} margin [list $recovery_setup_margin $recovery_hold_margin] {
    set extracted_before($side) [slack_ends $side [expr {$margin + 60.0}]]
  }
  set touched [route_changes $changes]

  # Each round gives back the changes near the paths that lost, and routes them again. Where none lies near, every
  # change is given back, and a loss that still stands then stops the stage.
  for {set check_rounds 1} {$check_rounds <= 3} {incr check_rounds} {
    extract_routed
    set lost [lost_paths]
    foreach item $lost {
      lassign $item path side end estimate floor
      puts [format "after routing: %s %s at %.1f ps, under %.1f ps" $end [expr {$side eq "min" ? "hold" : "setup"}] \
        $estimate $floor]
    }
    if {![llength $lost]} {
      break
    }
    incr lost_count [llength $lost]
    set undo {}
    foreach item $lost {
      foreach change [changes_near $changes [lindex $item 0]] {
        if {[lsearch -exact $undo $change] < 0} {
          lappend undo $change
        }
      }
    }
    if {![llength $undo]} {
      if {![llength $changes]} {
        error "[llength $lost] ends under their margin after the power recovery, with every change given back"
      }
      set undo $changes
    }
    set changes [lmap change $changes {expr {[lsearch -exact $undo $change] < 0 ? $change : [continue]}}]
    incr undone_count [llength $undo]
    puts "after routing: [llength $lost] ends under their margin, [llength $undo] changes near them given back"
    route_changes [lmap change $undo {
      lassign $change inst old new
      list $inst $new $old
    }]
  }
  if {$check_rounds > 3} {
    error "ends still under their margin after three rounds of giving back changes"
  }
  set resized [lmap change $changes {lrange $change 0 1}]

  # the stage report stays on the parasitics of the stage's input, as before the check
  if {[llength $corners] > 1} {
    foreach scene $corners {
      read_spef -corner $scene $build/5_2_route.spef
    }
  } else {
    read_spef $build/5_2_route.spef
  }
}


# hold mend on the extracted wires
# The tree's last balances and the detailed route can leave a hold end a fraction of a picosecond under zero at one
# corner, which repair on the global routes did not foresee. Each register input under the floor on the extracted
# wires gets a buffer at its pin, if its setup can spare it, and the buffers are placed and routed incrementally.
# With both corners in one session a crossing from core_clk to cfg_clk read 1.6 ps where sign-off, one corner at a
# time, read -0.1 ps, so the floor lies above that. Block and SRAM inputs are left to their own margins, the SRAMs'
# that of their typical-only model, and a buffer at an SRAM's pin column has knotted the router.
set hold_mend_floor 3.0
set hold_mend_cell BUFx2_ASAP7_75t_R
set mended {}
extract_routed
set mend_ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $hold_mend_floor] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port] || [[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} {
    continue
  }
  if {[get_property $pin slack_max] < $recovery_setup_margin + 30.0} {
    puts [format "hold mend: %s at %.1f ps has too little setup to spare" [get_full_name $pin] \
      [get_property $path slack]]
    continue
  }
  lappend mend_ends $pin [get_property $path slack]
}
if {[llength $mend_ends]} {
  remove_fillers
  global_route -start_incremental
  set moved {}
  set old_nets {}
  set new_nets {}
  set index 0
  foreach {pin slack} $mend_ends {
    set iterm [sta::sta_to_db_pin $pin]
    lappend old_nets [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set name hold_mend_$index
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $hold_mend_cell -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name $name]]
    dict set moved $buffer 1
    puts [format "hold mend: %s at %.1f ps, %s inserted" [get_full_name $pin] $slack [$buffer getName]]
    lappend mended [$buffer getName]
    lappend new_nets [[$buffer findITerm Y] getNet]
    incr index
  }
  set statuses {}
  foreach inst [$block getInsts] {
    dict set statuses $inst [$inst getPlacementStatus]
    if {![dict exists $moved $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  # the new cells stand where other nets' wires may run, so nets whose guides reach them are routed again too
  set boxes {}
  foreach inst [dict keys $moved] {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $dbu}] [expr {[$box yMin] - $dbu}] [expr {[$box xMax] + $dbu}] \
      [expr {[$box yMax] + $dbu}]]
  }
  set rerouted $old_nets
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
      continue
    }
    foreach guide [$net getGuides] {
      set shape [$guide getBox]
      foreach box $boxes {
        lassign $box left bottom right top
        if {[$shape xMax] >= $left && [$shape xMin] <= $right && [$shape yMax] >= $bottom && [$shape yMin] <= $top} {
          lappend rerouted $net
          break
        }
      }
      if {[lindex $rerouted end] eq $net} {
        break
      }
    }
  }
  foreach net [lsort -unique [concat $rerouted $new_nets]] {
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "hold mend: [llength [lsort -unique $rerouted]] nets routed again around [llength $mended] buffers"
  global_route -end_incremental -congestion_report_file $build/reports/congestion_mend.rpt
  lassign [split $routing_layers -] bottom_layer top_layer
  set drc_report $build/reports/route_drc_mend.rpt
  detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  set drc_file [open $drc_report]
  set violations [regexp -all {violation type} [read $drc_file]]
  close $drc_file
  if {$violations} {
    error "$violations routing violations after the hold mend, in $drc_report"
  }
  filler_placement $fill_cells
  extract_routed
  foreach {pin slack} $mend_ends {
    puts [format "hold mend: %s now at %.1f ps" [get_full_name $pin] [get_property $pin slack_min]]
  }
} else {
  puts [format "hold mend: no register input under %.1f ps" $hold_mend_floor]
  if {[llength $corners] > 1} {
    foreach scene $corners {
      read_spef -corner $scene $build/5_2_route.spef
    }
  } else {
    read_spef $build/5_2_route.spef
  }
}

global_connect
check_placement -verbose

set stage 5_4_power
source flow/report_stage.tcl
set report [open $build/reports/5_4_power.rpt a]
puts $report [format "threshold voltage swaps %d, downsized cells %d, rerouted nets %d" \
  [llength $swapped] [llength $resized] $touched]
puts $report [format "after routing: %d extracted checks, %d ends under their margin, %d changes given back" \
  $check_rounds $lost_count $undone_count]
puts $report [format "hold mend: %d ends under %.1f ps given a buffer" [llength $mended] $hold_mend_floor]
close $report

write_db $build/5_4_power.odb
