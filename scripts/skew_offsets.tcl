source scripts/clock_arrivals.tcl

proc pin_by_name {name} {
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}

proc early_arrival {pin} {
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  return [expr {[get_property $pin arrival_min_rise] - [get_property [get_ports $clock] arrival_min_rise]}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc copy_scope {name} {
  global lanes
  set head [lindex [split $name /] 0]
  return [expr {$head in $lanes ? $head : "top"}]
}

# the schedule as the flow reads it
set table [open $out/schedule.tsv w]
puts $table "offset\tlevel\tclock\tregisters\tamount_ps\tdirection\tpaths"
foreach offset $skew_schedule {
  puts $table [join [lmap key {name level clock registers amount direction paths} {
    regsub -all {\s+} [string trim [dict get $offset $key]] " "
  }] \t]
}
close $table

# gate pins of each offset copy, as the arrival report found them
set gate_pins {}
set table [open $out/offsets.tsv]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line \t] name scope amount direction pin
  dict lappend gate_pins [list $name $scope] [pin_by_name $pin]
}
close $table

# SRAM clock pins behind the gates, and the sinks without offset, by copy
set behind {}
set free_late {}
set free_early {}
dict for {name pin} $sinks {
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  set where [copy_scope $name]
  if {[dict exists $scheduled $name]} {
    dict lappend behind [list [dict get $scheduled $name] $where] $pin
  } elseif {$clock eq "core_clk"} {
    dict lappend free_late $where [arrival $pin]
    dict lappend free_early $where [early_arrival $pin]
  }
}

set copies [open $out/copies.tsv w]
puts $copies "offset\tscope\tgates\tsram_pins\tsrams\toffset_late_ps\toffset_early_ps\tsram_pins_late_ps"
set shifts {}
dict for {key pins} $gate_pins {
  lassign $key name where
  if {![dict exists $behind $key]} {
    report "FAIL: offset $name in $where clocks no sink"
    exit 1
  }
  set srams [get_cells -of_objects [dict get $behind $key]]
  set late [expr {[mean [dict get $free_late $where]] - [mean [lmap pin $pins {arrival $pin}]]}]
  set early [expr {[mean [dict get $free_early $where]] - [mean [lmap pin $pins {early_arrival $pin}]]}]
  set sram_late [expr {[mean [dict get $free_late $where]] - [mean [lmap pin [dict get $behind $key] {arrival $pin}]]}]
  puts $copies [format "%s\t%s\t%d\t%d\t%d\t%.2f\t%.2f\t%.2f" $name $where [llength $pins] \
    [llength [dict get $behind $key]] [llength $srams] $late $early $sram_late]
  dict set shifts $key [list $late $early]
}
close $copies

# paths each offset moves, over all its copies
proc offset_paths {name} {
  global gate_pins behind
  set srams {}
  set gates {}
  dict for {key pins} $gate_pins {
    if {[lindex $key 0] eq $name} {
      lappend srams {*}[get_cells -of_objects [dict get $behind $key]]
      lappend gates {*}[get_cells -of_objects $pins]
    }
  }
  return [list read [list -from $srams] write [list -to $srams] enable [list -to $gates]]
}

proc worst {selection delay} {
  set paths [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return {- - -}
  }
  set path [lindex $paths 0]
  return [list [format %.2f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

set offset_names [lsort -unique [lmap key [dict keys $gate_pins] {lindex $key 0}]]
set results {}
foreach name $offset_names {
  foreach {group selection} [offset_paths $name] {
    foreach check {setup hold} delay {max min} {
      dict set results [list $name $group $check] [worst $selection $delay]
    }
  }
}

# Each gate's clock pin is made to arrive later by its copy's measured offset. The wire into the pin gets
# that much more delay, scaled once by the shift that the first try gives, because the derates also apply to
# an assigned delay. set_clock_latency on the pin would replace the propagated arrival rather than add to it.
proc cancel_offset {pin late early} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    report "FAIL: no single driver of [get_full_name $pin]"
    exit 1
  }
  set edge [get_timing_edges -from $driver -to $pin]
  set before [list [arrival $pin] [early_arrival $pin]]
  set bases {}
  foreach side {max min} {
    foreach transition {rise fall} {
      dict set bases $side$transition [get_property $edge delay_${side}_$transition]
    }
  }
  set scales {max 1.0 min 1.0}
  foreach attempt {first second} {
    foreach side {max min} wanted [list $late $early] {
      foreach transition {rise fall} {
        set_assigned_delay -net -from $driver -to $pin -$side -$transition \
          [expr {[dict get $bases $side$transition] + $wanted * [dict get $scales $side]}]
      }
    }
    set moved [list [expr {[arrival $pin] - [lindex $before 0]}] [expr {[early_arrival $pin] - [lindex $before 1]}]]
    foreach side {max min} wanted [list $late $early] shift $moved {
      if {abs($shift) > 0.001} {
        dict set scales $side [expr {[dict get $scales $side] * $wanted / $shift}]
      }
    }
  }
  return $moved
}

set worst_miss 0.0
dict for {key pins} $gate_pins {
  lassign [dict get $shifts $key] late early
  foreach pin $pins {
    lassign [cancel_offset $pin $late $early] moved_late moved_early
    set worst_miss [expr {max($worst_miss, abs($moved_late - $late), abs($moved_early - $early))}]
  }
}
if {$worst_miss > 0.05} {
  report [format "FAIL: a gate pin moved %.2f ps away from its offset" $worst_miss]
  exit 1
}

set table [open $out/paths.tsv w]
puts $table "offset\tgroup\tcheck\twith_ps\tstartpoint\tendpoint\twithout_ps\twithout_startpoint\twithout_endpoint"
foreach name $offset_names {
  foreach {group selection} [offset_paths $name] {
    foreach check {setup hold} delay {max min} {
      puts $table [join [list $name $group $check {*}[dict get $results [list $name $group $check]] \
        {*}[worst $selection $delay]] \t]
    }
  }
}
close $table
report [format "PASS: %s %s offsets %s, each cancelled within %.2f ps" $mode $corner [join $offset_names ", "] \
  $worst_miss]
