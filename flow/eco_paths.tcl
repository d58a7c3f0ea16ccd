# pins that the patch connected
set pins {}
set patch [open $::env(FLOW_PATCH)]
foreach line [split [read $patch] \n] {
  if {[regexp {^eco_connect \{?([^ \}]+)\}? (\S+) } $line -> instance pin]} {
    lappend pins $instance/$pin
  }
}
close $patch
if {![llength $pins]} {
  error "eco report: no connection in $::env(FLOW_PATCH)"
}

# worst setup and hold through each of them
# A pin on a tie net or off every timed path has no path, which the report says.
set report [open $build/reports/eco_paths.rpt w]
puts $report [format "%-40s %-6s %-5s %10s  %s" pin corner check slack_ps endpoint]
foreach pin [lsort -unique $pins] {
  set object [get_pins -quiet $pin]
  if {![llength $object]} {
    error "eco report: no pin $pin in the layout"
  }
  foreach scene $corners {
    foreach {side check} {max setup min hold} {
      set paths [find_timing_paths -through $object -path_delay $side -group_path_count 1 -corner $scene]
      if {![llength $paths]} {
        puts $report [format "%-40s %-6s %-5s %10s  %s" $pin $scene $check - "no timed path"]
        continue
      }
      set path [lindex $paths 0]
      puts $report [format "%-40s %-6s %-5s %10.1f  %s" $pin $scene $check [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $report
