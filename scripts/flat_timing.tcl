source scripts/flat_design.tcl

# Port budgets count from the mean arrival at the level's own registers, which the lanes' registers move
# in a flat design. Paths from and to ports are therefore shown but judged by sign-off at each level, except in
# shift, where every chain runs from a top port to a top port and the 4 ns budgets leave far more than that move.
set registers [all_registers]
set groups [lmap clock [get_clocks *] {get_name $clock}]
lappend groups asynchronous

set failures {}
foreach check {setup hold} delay {max min} {
  set negative 0
  foreach group $groups {
    set paths [find_timing_paths -path_group $group -path_delay $delay -from $registers -to $registers \
      -group_path_count 1]
    if {$paths eq ""} {
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
    report [format "%s %s %s %s: %.1f ps at %s" $mode $corner $check $group $slack $endpoint]
    if {$slack < 0} {
      lappend failures "$check $group"
      incr negative
    }
  }

  set worst_path [lindex [find_timing_paths -path_delay $delay -from $registers -to $registers \
    -group_path_count 1 -sort_by_slack] 0]
  set worst [get_property $worst_path slack]
  report [format "%s %s %s worst: %.1f ps at %s" $mode $corner $check $worst \
    [get_full_name [get_property $worst_path endpoint]]]
  if {$worst < 0 && !$negative} {
    lappend failures "$check outside the clock groups"
  }

  foreach {direction ports} [list from [all_inputs] to [all_outputs]] {
    set port_path [lindex [find_timing_paths -path_delay $delay -$direction $ports -group_path_count 1 \
      -sort_by_slack] 0]
    if {$port_path eq ""} {
      continue
    }
    set port_slack [get_property $port_path slack]
    set judged [expr {$mode eq "shift" ? "judged flat" : "judged at each level"}]
    report [format "%s %s %s %s ports, %s: %.1f ps at %s" $mode $corner $check $direction $judged $port_slack \
      [get_full_name [get_property $port_path endpoint]]]
    if {$mode eq "shift" && $port_slack < 0} {
      lappend failures "$check $direction ports"
    }
  }
}

# lock-up latches of the chains
if {$mode eq "shift"} {
  set latches [get_cells -hierarchical scan_lockup_*]
  if {![llength $latches]} {
    lappend failures "no lock-up latch found"
  }
  foreach latch $latches {
    set name [get_full_name $latch]
    foreach check {setup hold} delay {max min} {
      foreach {direction pin} [list to $name/D through $name/Q] {
        set path [lindex [find_timing_paths -path_delay $delay -$direction [get_pins $pin] -group_path_count 1] 0]
        if {$path eq ""} {
          lappend failures "no $check path $direction $pin"
          continue
        }
        set slack [get_property $path slack]
        report [format "%s %s %s %s %s: %.1f ps from %s to %s" $mode $corner $check $direction $pin $slack \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        if {$slack < 0} {
          lappend failures "$check $direction $pin"
        }
      }
    }
  }
}

finish "flat timing $mode $corner" [lmap failure $failures {string cat "negative slack in " $failure}]
