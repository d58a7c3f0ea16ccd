source scripts/flat_design.tcl
set out $::env(CHECK_OUT)
file mkdir $out

# Arrivals are only insertion delays once a tree has been built and propagated.
if {!$tree_built} {
  report "FAIL: the layouts carry no clock tree yet"
  exit 1
}

# spare prefixes of both levels
source scripts/spare_prefix.tcl
set spare_patterns [lmap level {jrx_lane gazelle_jrx} {string cat [spare_prefix $level $platform] *}]

proc is_spare {name} {
  global spare_patterns
  foreach pattern $spare_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# sinks: register clock pins and both SRAM clocks, but no clock gate
# Spare flops have their clock pin tied low and no clock, so they are counted and left out.
set sinks {}
set spare_flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property $pin instance]
  if {![llength [get_property $pin clocks]] && [is_spare [lindex [split [get_full_name $cell] /] end]]} {
    incr spare_flops
    continue
  }
  set gate 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $output clocks]]} {
      set gate 1
    }
  }
  if {!$gate} {
    dict set sinks [get_full_name $pin] $pin
  }
}
foreach cell [get_cells -hierarchical * -filter "ref_name == fakeregfile_128x64"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}

# registers at the cfg_clk and core_clk crossing
set crossing {}
foreach {from to} {cfg_clk core_clk core_clk cfg_clk} {
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1] {
    foreach end {startpoint endpoint} {
      dict set crossing [get_full_name [get_property [get_property $path $end] instance]] 1
    }
  }
}

proc arrival {pin} {
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  return [expr {[get_property $pin arrival_max_rise] - [get_property [get_ports $clock] arrival_max_rise]}]
}

# scheduled offsets, each at its own level in every copy, and the sinks clocked behind them
set schedule $::env(CHECK_SCHEDULE)
if {![file exists $schedule]} {
  report "FAIL: no skew schedule $schedule"
  exit 1
}
source $schedule
set offsets [open $out/offsets.tsv w]
puts $offsets "offset\tscope\tamount_ps\tdirection\tpin\tarrival_ps"
set scheduled {}
foreach offset $skew_schedule {
  set scopes [expr {[dict get $offset level] eq "jrx_lane" ? $lanes : {top}}]
  foreach scope $scopes {
    set prefix [expr {$scope eq "top" ? "" : "$scope/"}]
    set matched 0
    foreach cell [get_cells -hierarchical *] {
      set name [get_full_name $cell]
      set found 0
      foreach pattern [dict get $offset registers] {
        if {[string match $prefix$pattern $name] && ($scope ne "top" || ![string match */* $name])} {
          set found 1
        }
      }
      if {!$found} {
        continue
      }
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![llength [get_property $pin clocks]]} {
          continue
        }
        incr matched
        puts $offsets [format "%s\t%s\t%s\t%s\t%s\t%.2f" [dict get $offset name] $scope [dict get $offset amount] \
          [dict get $offset direction] [get_full_name $pin] [arrival $pin]]
        set pending [list $pin]
        while {[llength $pending]} {
          set pending [lassign $pending current]
          if {[dict exists $sinks [get_full_name $current]]} {
            dict set scheduled [get_full_name $current] [dict get $offset name]
            if {$current ne $pin} {
              continue
            }
          }
          foreach output [get_pins -of_objects [get_property $current instance] -filter "direction == output"] {
            if {![llength [get_property $output clocks]]} {
              continue
            }
            foreach load [get_pins -of_objects [get_property $output net] -filter "direction == input"] {
              lappend pending $load
            }
          }
        }
      }
    }
    if {!$matched} {
      report "FAIL: offset [dict get $offset name] matches no register in $scope"
      exit 1
    }
  }
}
close $offsets

# late arrival of the rising edge at each sink, from the clock's port
set table [open $out/arrivals.tsv w]
puts $table "clock\tsink\tarrival_ps\tcrossing\toffset"
dict for {name pin} $sinks {
  set instance [get_full_name [get_property $pin instance]]
  set offset [expr {[dict exists $scheduled $name] ? [dict get $scheduled $name] : "-"}]
  puts $table [format "%s\t%s\t%.2f\t%d\t%s" [get_name [lindex [get_property $pin clocks] 0]] $name [arrival $pin] \
    [dict exists $crossing $instance] $offset]
}
close $table
report "PASS: [dict size $sinks] sinks, [dict size $crossing] crossing registers, [dict size $scheduled] scheduled sinks,\
  $spare_flops spare flops left out"
