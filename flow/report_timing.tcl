source flow/setup.tcl
read_db $build/3_2_place_detail.odb
read_sdc $::env(FLOW_SDC)
source flow/parasitics.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports

proc unit_of {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set name [get_full_name $pin]
  set instance [string range $name 0 [string last / $name]-1]
  if {[regexp {^(.*)\.[^.]+$} $instance -> unit]} {
    return $unit
  }
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    return $instance
  }
  return top
}

# summary by clock
set summary [open $reports/timing_summary.rpt w]
puts $summary [format "%-12s %10s %12s %10s %10s" clock setup_wns setup_tns failing hold_wns]
set unit_paths {}
foreach clock [get_clocks *] {
  set clock_name [get_name $clock]
  set setup [find_timing_paths -path_group $clock_name -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
  if {$setup eq ""} {
    continue
  }
  set wns [get_property [lindex $setup 0] slack]
  set tns 0.0
  set failing 0
  foreach path $setup {
    set slack [get_property $path slack]
    if {$slack >= $unit_report_slack} {
      break
    }
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
    set key [list $clock_name [unit_of [get_property $path startpoint]] [unit_of [get_property $path endpoint]]]
    if {![dict exists $unit_paths $key]} {
      dict set unit_paths $key [list 0 $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
    dict set unit_paths $key [lreplace [dict get $unit_paths $key] 0 0 \
      [expr {[lindex [dict get $unit_paths $key] 0] + 1}]]
  }

  # Each search frees the paths of the one before, so hold is searched only once setup is read.
  set hold [find_timing_paths -path_group $clock_name -path_delay min -group_path_count 1]
  set hold_wns [expr {$hold eq "" ? "-" : [format %.1f [get_property [lindex $hold 0] slack]]}]
  puts $summary [format "%-12s %10.1f %12.1f %10d %10s" $clock_name $wns $tns $failing $hold_wns]
}
close $summary

# paths under the report slack, by unit
set units [open $reports/timing_units.rpt w]
puts $units [format "%-10s %-30s %-30s %6s %8s  %s" clock from to paths worst "worst path"]
set rows {}
dict for {key value} $unit_paths {
  lappend rows [concat $key $value]
}
foreach row [lsort -real -index 4 $rows] {
  lassign $row clock_name from to count worst start end
  puts $units [format "%-10s %-30s %-30s %6d %8.1f  %s -> %s" $clock_name $from $to $count $worst $start $end]
}
close $units

# worst paths
file delete $reports/timing_paths.rpt
foreach clock [get_clocks *] {
  report_checks -path_group [get_name $clock] -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $reports/timing_paths.rpt
  report_checks -path_group [get_name $clock] -path_delay min -group_path_count 2 -format full_clock_expanded \
    -digits 1 >> $reports/timing_paths.rpt
}
with_output_to_variable area {
  report_design_area
}

# congestion
file delete $reports/congestion.rpt
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt
set summary [open $reports/timing_summary.rpt a]
if {[file exists $reports/congestion.rpt]} {
  set congestion [open $reports/congestion.rpt]
  puts $summary "global route: [llength [regexp -all -inline {\n} [read $congestion]]] lines of congestion"
  close $congestion
} else {
  puts $summary "global route: no overflow"
}
puts $summary [string trim $area]
close $summary

puts [read [open $reports/timing_summary.rpt]]
puts [read [open $reports/timing_units.rpt]]
