source flow/setup.tcl
read_db $build/3_2_place_detail.odb
read_sdc $::env(FLOW_SDC)
source flow/parasitics.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $dont_use
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the registers, so their
# clock pins are taken off their gates while the tree is built and joined again afterwards.
# The gates that drive them are sized up for the load of an SRAM clock pin.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $sram_gate_cell]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach pin $sram_clock_pins {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        [$driver getInst] swapMaster $gate_master
      }
    }
    lappend sram_clocks [list $iterm $net]
    $iterm disconnect
  }
}

# tree
source flow/skew_schedule.tcl
source flow/apply_skew.tcl
if {![hook clock_tree]} {
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_buffer $clock_leaf_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
}

foreach pair $sram_clocks {
  lassign $pair iterm net
  $iterm connect $net
}

estimate_parasitics -placement

# scheduled offsets at clock gates
# The gates hang on nets high in the tree and load them, so the balances below follow them.
hang_offset_gates

# early branch for the port capture registers
# An input whose data window opens at the clock edge is captured after the whole insertion of the tree, which the
# level above otherwise pays for in hold cells on every bit. Its capture registers are therefore taken off the
# tree's leaves and driven, in clusters along their column, by leaf buffers fed straight from the clock pin.
if {[info exists capture_branch]} {
  lassign $capture_branch clock pattern cell cluster_size trunk_cell
  set pin_net [[$block findBTerm $clock] getNet]
  set dbu [$block getDbUnitsPerMicron]
  set captures {}
  set sum_x 0
  set sum_y 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend captures [list [$inst findITerm CLK] $y]
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {![llength $captures]} {
    error "capture branch of $clock: $pattern matches no register"
  }

  # one trunk buffer at the registers' centre ahead of the leaves
  set trunk [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_cell] capture_${clock}_trunk]
  set trunk_net [odb::dbNet_create $block capture_${clock}_trunk_out]
  [$trunk findITerm A] connect $pin_net
  [$trunk findITerm Y] connect $trunk_net
  $trunk setLocation [expr {$sum_x / [llength $captures]}] [expr {$sum_y / [llength $captures]}]
  $trunk setPlacementStatus PLACED
  set_dont_touch [get_cells capture_${clock}_trunk]
  set captures [lsort -integer -index 1 $captures]
  set clusters [expr {int(ceil([llength $captures] / double($cluster_size)))}]
  set share [expr {int(ceil([llength $captures] / double($clusters)))}]
  for {set index 0} {$index < $clusters} {incr index} {
    set members [lrange $captures [expr {$index * $share}] [expr {($index + 1) * $share - 1}]]
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set iterm [lindex $member 0]
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x / double($dbu)}]
      set sum_y [expr {$sum_y + $y / double($dbu)}]
      $iterm disconnect
      $iterm connect $trunk_net
      lappend pins [sta_pin $iterm]
    }
    set location [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    set name capture_${clock}_$index
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name $name \
      -net_name $name]
    set_dont_touch $buffer
  }

  # leaves left without registers go
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [$output getITermCount] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
  foreach net [$block getNets] {
    if {[string match capture_${clock}_* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  estimate_parasitics -placement
  puts [format "capture branch of %s: %d registers on %d leaves behind a trunk buffer at the pin, arrival %.1f ps against a mean of %.1f ps" \
    $clock [llength $captures] $clusters [mean_arrival [lmap member $captures {sta_pin [lindex $member 0]}]] \
    [balanced_arrival $clock {}]]
}

# block clock pins
# The tree builder balances a block's clock pin on the clock tree path of the block's timing view, which lies above
# the mean arrival at the block's registers, and it turns a latency set on such a pin into a change of the whole
# tree. Each pin is instead brought to the mean arrival of the top's registers less the insertion that the block's
# own views session measured at the pin's slew.
proc block_insertion_at {table slew} {
  set last_slew 0.0
  set last_insertion [lindex $table 1]
  foreach {table_slew insertion} $table {
    if {$slew <= $table_slew} {
      if {$table_slew == $last_slew} {
        return $insertion
      }
      return [expr {$last_insertion + ($insertion - $last_insertion) * ($slew - $last_slew) / ($table_slew - $last_slew)}]
    }
    set last_slew $table_slew
    set last_insertion $insertion
  }
  return $last_insertion
}

proc block_pin_miss {pin clock table} {
  set insertion [block_insertion_at $table [get_property $pin slew_max_rise]]
  return [expr {[get_property $pin arrival_max_rise] + $insertion - [balanced_arrival $clock {}]}]
}

# Placement estimates of the long branches of the strip lie about 10 ps further above the extracted arrivals than
# those of the short branches to the lane pins, so the router may estimate as for extraction here.
proc estimate_clock_wires {} {
  if {![hook clock_estimate]} {
    estimate_parasitics -placement
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Each step takes whichever change brings the pin nearest its target: the buffer that drives the pin alone in
# another size or threshold voltage, or one more delay cell in front of the pin.
proc balance_block_pin {iterm clock table} {
  global block_balance_buffers block_balance_drivers
  set db [ord::get_db]
  set pin [sta_pin $iterm]
  set name balance_[string map {/ _} [get_full_name $pin]]
  set before [block_pin_miss $pin $clock $table]
  set inserted 0
  set swapped 0
  set kept_cells {}
  for {set step 0} {$step < 3} {incr step} {
    set miss [block_pin_miss $pin $clock $table]
    set best {}
    set driver [net_driver [$iterm getNet]]
    if {[[$iterm getNet] getITermCount] == 2 && [string match BUF* [[$driver getMaster] getName]]} {
      set kept [$driver getMaster]
      foreach cell $block_balance_drivers {
        $driver swapMaster [$db findMaster $cell]
        estimate_clock_wires
        set trial [block_pin_miss $pin $clock $table]
        if {abs($trial) < abs($miss)} {
          set best [list swap $cell]
          set miss $trial
        }
      }
      $driver swapMaster $kept
    }
    foreach cell $block_balance_buffers {
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name ${name}_$inserted -net_name ${name}_$inserted
      estimate_clock_wires
      set trial [block_pin_miss $pin $clock $table]
      if {abs($trial) < abs($miss)} {
        set best [list insert $cell]
        set miss $trial
      }
      remove_delay_cell $iterm
    }
    if {![llength $best]} {
      break
    }
    lassign $best change cell
    if {$change eq "swap"} {
      $driver swapMaster [$db findMaster $cell]
      lappend kept_cells [get_cells [$driver getName]]
      incr swapped
    } else {
      lappend kept_cells [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name ${name}_$inserted \
        -net_name ${name}_$inserted]
      incr inserted
    }
    estimate_clock_wires
  }
  estimate_clock_wires

  # repair would otherwise resize them
  foreach cell $kept_cells {
    set_dont_touch $cell
  }
  puts [format "clock pin %s balanced: %d delay cells, %d drivers swapped, block registers %.1f ps from the mean before, %.1f ps after" \
    [get_full_name $pin] $inserted $swapped $before [block_pin_miss $pin $clock $table]]
}

if {[info exists balanced_blocks]} {
  estimate_clock_wires
  foreach {master clock insertion_file} $balanced_blocks {
    source $insertion_file
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $master} {
        balance_block_pin [$inst findITerm $clock] $clock $block_insertion($clock)
      }
    }
  }
  source flow/parasitics.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# root buffers of clocks that feed one block pin
# Such a clock's edge at the block pin, and the slew that the block's hold times are read at, set the hold delay that
# every input captured on it needs, so its root buffer takes the cell that leaves those inputs the most hold slack.
proc input_hold_slack {inputs} {
  set paths [find_timing_paths -path_delay min -from [get_ports $inputs] -group_path_count 1]
  return [get_property [lindex $paths 0] slack]
}

if {[info exists fast_block_clocks]} {
  set db [ord::get_db]
  foreach {clock inputs} $fast_block_clocks {
    set loads [lmap iterm [[[$block findBTerm $clock] getNet] getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    if {[llength $loads] != 1} {
      error "clock $clock: expected one root buffer on its port, found [llength $loads] loads"
    }
    set root [[lindex $loads 0] getInst]
    set best [$root getMaster]
    set before [input_hold_slack $inputs]
    set best_slack $before
    foreach cell $fast_clock_drivers {
      $root swapMaster [$db findMaster $cell]
      estimate_parasitics -placement
      set trial [input_hold_slack $inputs]
      if {$trial > $best_slack} {
        set best [$root getMaster]
        set best_slack $trial
      }
    }
    $root swapMaster $best
    set_dont_touch [get_cells [$root getName]]
    estimate_parasitics -placement
    puts [format "clock %s root %s: hold slack of %s %.1f ps before, %.1f ps after" $clock [$best getName] $inputs \
      $before [input_hold_slack $inputs]]
  }
}

# The delay cells that balance a clock come in steps of about 30 ps and stop up to one step late, so each is then
# swapped among the threshold voltages while that brings the clock's mean arrival nearer the other's.
foreach pair $balanced_clocks {
  balance_clock {*}$pair
  lassign $pair clock reference
  set pins [all_registers -clock $clock -clock_pins]
  set target [balanced_arrival $reference {}]
  set cells [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match balance_${clock}_* [$inst getName]] ? $inst : [continue]}
  }]
  foreach inst $cells {
    unset_dont_touch [get_cells [$inst getName]]
  }
  set before [expr {[mean_arrival $pins] - $target}]
  set swaps [swap_thresholds $cells [list apply {{pins target} {expr {[mean_arrival $pins] - $target}}} $pins $target] \
    0 [expr {3 * [llength $cells]}]]
  foreach inst $cells {
    set_dont_touch [get_cells [$inst getName]]
  }
  puts [format "clock %s tuned: %d swaps among %d delay cells, %.1f ps from %s before, %.1f ps after" $clock $swaps \
    [llength $cells] $before $reference [expr {[mean_arrival $pins] - $target}]]
}

# constraints again with the tree, so that port budgets follow the mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_skew_schedule

write_db $build/4_0_tree.odb

# setup and hold at both corners
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns
if {[llength $hold_cells]} {
  unset_dont_use $hold_cells
}
set hold_repair_margin $hold_margin
if {![hook hold_repair]} {
  repair_timing -hold -hold_margin $hold_repair_margin -max_buffer_percent $hold_buffer_percent
}
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_skew_schedule
set stage 4_1_cts
source flow/report_stage.tcl

write_db $build/4_1_cts.odb
