set report_file ""
if {[info exists ::env(CHECK_REPORT)]} {
  set report_file [open $::env(CHECK_REPORT) w]
}

proc report {line} {
  global report_file
  puts $line
  if {$report_file ne ""} {
    puts $report_file $line
    flush $report_file
  }
}

proc finish {check failures} {
  if {[llength $failures]} {
    report "FAIL: $check: [join $failures {; }]"
    exit 1
  }
  report "PASS: $check"
  exit 0
}
