source flow/setup.tcl
source flow/skew_schedule.tcl
source flow/apply_skew.tcl
read_db $::env(TREE_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/parasitics.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
if {$::env(TREE_PARASITICS) eq "extracted"} {
  read_spef $::env(TREE_SPEF)
} else {
  estimate_parasitics -$::env(TREE_PARASITICS)
}
set report [open $::env(TREE_REPORT) w]

# activity of the workload
# The table names pins as the sign-off's netlist does and counts transitions per second, where the timer wants
# them per ps. Pins that it does not name, such as those of new tree cells, keep the propagated activity.
namespace eval ::so {}
set annotated 0
proc ::sta::set_power_pin_activity {pin density duty} {
  set_power_activity -pins $pin -density [expr {$density * 1e-12}] -duty $duty
  incr ::annotated
}
proc ::sta::set_power_input_port_activity {port density duty} {
  set_power_activity -input_ports $port -density [expr {$density * 1e-12}] -duty $duty
}
source $::env(TREE_ACTIVITY)
if {$annotated == 0} {
  error "no pin of $::env(TREE_DB) is named in $::env(TREE_ACTIVITY)"
}
puts $report "activity: $annotated pins annotated from $::env(TREE_ACTIVITY)"

# tree by level, from each clock port down through buffers and gates
set block [ord::get_db_block]
proc clock_cell {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match BUF* $name] || [string match INV* $name] || [string match ICG* $name]}]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc half_perimeter {net} {
  set box [$net getTermBBox]
  return [expr {double([$box dx] + [$box dy]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set tree_cells {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set port [$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]]
  set nets [list [$port getNet]]
  set level 0
  set leaf_fanouts {}
  set total_wire 0.0
  while {[llength $nets]} {
    set next {}
    set cells {}
    set wire 0.0
    set sinks 0
    foreach net $nets {
      set wire [expr {$wire + [half_perimeter $net]}]
      set registers 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[clock_cell $inst]} {
          dict incr cells [[$inst getMaster] getName]
          lappend tree_cells [list $inst $clock_name $level]
          set load [output_net $inst]
          if {$load ne "NULL"} {
            lappend next $load
          }
        } else {
          incr registers
        }
      }
      if {$registers} {
        lappend leaf_fanouts $registers
        incr sinks $registers
      }
    }
    set total_wire [expr {$total_wire + $wire}]
    puts $report [format "%-8s level %d: %d nets, half-perimeter %.0f um, %d sinks, drives %s" $clock_name $level \
      [llength $nets] $wire $sinks [lsort [dict keys $cells]]]
    foreach {master count} $cells {
      puts $report [format "%-8s level %d: %4d %s" $clock_name $level $count $master]
    }
    set nets $next
    incr level
  }
  set leaf_fanouts [lsort -integer $leaf_fanouts]
  puts $report [format "%-8s %d driven sink groups, fanout min %d median %d max %d, half-perimeter %.0f um" \
    $clock_name [llength $leaf_fanouts] [lindex $leaf_fanouts 0] \
    [lindex $leaf_fanouts [expr {[llength $leaf_fanouts] / 2}]] [lindex $leaf_fanouts end] $total_wire]
}

# slew at register and macro clock pins, worst over the corners
foreach clock [all_clocks] {
  set worst [dict create registers 0.0 macros 0.0]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
    set kind [expr {[$master isBlock] ? "macros" : "registers"}]
    set slew [get_property $pin slew_max]
    if {$slew > [dict get $worst $kind]} {
      dict set worst $kind $slew
    }
  }
  puts $report [format "%-8s largest clock slew: registers %.1f ps, macros %.1f ps" [get_name $clock] \
    [dict get $worst registers] [dict get $worst macros]]
}

# clock gates and the registers behind them
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set dbu [$block getDbUnitsPerMicron]
set reaches {}
set gated_arrivals {}
set gate_leads {}
set gated_pins {}
foreach gate $gates {
  set net [output_net $gate]
  if {$net eq "NULL"} {
    continue
  }
  lassign [$gate getLocation] gate_x gate_y
  set reach 0.0
  set arrivals {}
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend nets [output_net [$iterm getInst]]
      } elseif {![$master isBlock]} {
        lappend loads $iterm
      }
    }
  }
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {double(abs($x - $gate_x) + abs($y - $gate_y)) / $dbu}]
    set reach [expr {max($reach, $distance)}]
    set pin [sta_pin $iterm]
    dict set gated_pins [get_full_name $pin] 1
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {![llength $arrivals]} {
    continue
  }
  lappend reaches [list [$gate getName] $reach [llength $arrivals]]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lappend gated_arrivals {*}$arrivals
  lappend gate_leads [expr {$mean - [get_property [sta_pin [$gate findITerm CLK]] arrival_max_rise]}]
}
if {[llength $reaches]} {
  set reaches [lsort -real -index 1 $reaches]
  set gate_leads [lsort -real $gate_leads]
  set middle [expr {[llength $reaches] / 2}]
  puts $report [format "clock gates %d with registers behind them, %d registers; gate to farthest register median %.1f um, max %.1f um (%s)" \
    [llength $reaches] [llength $gated_arrivals] [lindex $reaches $middle 1] [lindex $reaches end 1] [lindex $reaches end 0]]
  set far [lmap entry $reaches {expr {[lindex $entry 1] > $clock_cluster_diameter ? $entry : [continue]}}]
  puts $report [format "clock gates with a register over %.0f um away: %d; farthest: %s" $clock_cluster_diameter \
    [llength $far] [lmap entry [lrange [lreverse $far] 0 4] {format "%s %.1f um, %d registers" {*}$entry}]]
  puts $report [format "clock gates: their registers' mean arrival follows the gate's clock pin by %.1f to %.1f ps, median %.1f" \
    [lindex $gate_leads 0] [lindex $gate_leads end] [lindex $gate_leads [expr {[llength $gate_leads] / 2}]]]
  set free {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set master [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
    if {![dict exists $gated_pins [get_full_name $pin]] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend free [get_property $pin arrival_max_rise]
    }
  }
  foreach {name arrivals} [list gated $gated_arrivals ungated $free] {
    set arrivals [lsort -real $arrivals]
    puts $report [format "core_clk %-8s registers %5d arrival min %6.1f mean %6.1f max %6.1f ps" $name [llength $arrivals] \
      [lindex $arrivals 0] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end]]
  }

  # enables at the gates, setup at the slow corner
  set enables [get_pins -of_objects [get_cells [lmap gate $gates {string map {\[ \\\[ \] \\\]} [$gate getName]}]] -filter "direction == input"]
  set enables [lsearch -all -inline -regexp [lmap pin $enables {get_full_name $pin}] {/ENA$}]
  set paths [find_timing_paths -path_delay max -to [get_pins [lmap name $enables {string map {\[ \\\[ \] \\\]} $name}]] \
    -corner [lindex $corners 0] -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    puts $report [format "gate enable setup at %s: slack %.1f ps at %s from %s" [lindex $corners 0] [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
}

# power at the typical corner
set scene [sta::find_scene TT]
set groups [sta::design_power $scene]
foreach {group index} {total 0 sequential 1 combinational 2 clock 3 macro 4} {
  lassign [lrange $groups [expr {4 * $index}] [expr {4 * $index + 3}]] internal switching leakage total
  puts $report [format "TT power %-13s %7.3f mW (internal %.3f, switching %.3f, leakage %.4f)" $group \
    [expr {1e3 * $total}] [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}]]
}
set sums {}
foreach entry $tree_cells {
  lassign $entry inst clock_name level
  set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gates" : "buffers"}]
  set power [lindex [sta::instance_power [get_cells [string map {\[ \\\[ \] \\\]} [$inst getName]]] $scene] 3]
  foreach key [list "tree $kind" "$clock_name level $level"] {
    set sum [expr {[dict exists $sums $key] ? [lindex [dict get $sums $key] 1] : 0.0}]
    set count [expr {[dict exists $sums $key] ? [lindex [dict get $sums $key] 0] : 0}]
    dict set sums $key [list [incr count] [expr {$sum + $power}]]
  }
}
foreach key [lsort [dict keys $sums]] {
  lassign [dict get $sums $key] count sum
  puts $report [format "TT power %-20s %4d cells %7.3f mW" $key $count [expr {1e3 * $sum}]]
}
close $report
puts [read [open $::env(TREE_REPORT)]]
