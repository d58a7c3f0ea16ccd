source scripts/check_report.tcl

set database $::env(CHECK_DB)
set parasitics $::env(CHECK_SPEF)
set mode $::env(CHECK_MODE)
set out $::env(CHECK_OUT)
set ::env(FLOW_CORNER) $::env(CHECK_CORNER)
unset -nocomplain ::env(FLOW_CORNERS)

foreach file [list $database $parasitics] {
  if {![file exists $file]} {
    report "FAIL: $file is missing"
    exit 1
  }
}
file mkdir $out

# the level alone, the top with the lane's timing view of the same corner
source flow/setup.tcl
read_db $database
source flow/parasitics.tcl
read_spef $parasitics
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]

# worst slack of each check, then the worst paths in full
set summary [open $out/summary.tsv w]
puts $summary "level\tmode\tcorner\tcheck\tslack_ps\tendpoint"
foreach check {setup hold} delay {max min} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    report "FAIL: $level $mode $corner has no $check path"
    exit 1
  }
  puts $summary [format "%s\t%s\t%s\t%s\t%.2f\t%s" $level $mode $corner $check [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
  report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {input_pins} -digits 2 > $out/$check.rpt
}
close $summary

# scheduled gates of this level, to name the offsets that a path's clock passes
source flow/skew_schedule.tcl
source flow/apply_skew.tcl
set gates [open $out/gates.tsv w]
puts $gates "offset\tinstance"
foreach offset $skew_schedule {
  if {[dict get $offset level] eq $level} {
    foreach iterm [offset_sinks $offset] {
      puts $gates "[dict get $offset name]\t[string map {\\ {}} [[$iterm getInst] getName]]"
    }
  }
}
close $gates
report "PASS: $level $mode $corner paths from $database"
