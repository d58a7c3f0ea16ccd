source scripts/flat_design.tcl

# worst slack by group
set groups [lmap clock [get_clocks *] {get_name $clock}]
lappend groups asynchronous
set failures {}
foreach check {setup hold} delay {max min} {
  set negative 0
  foreach group $groups {
    set paths [find_timing_paths -path_group $group -path_delay $delay -group_path_count 1]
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
  set worst_path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  set worst [worst_slack -$delay]
  report [format "%s %s %s worst: %.1f ps at %s" $mode $corner $check $worst \
    [get_full_name [get_property $worst_path endpoint]]]
  if {$worst < 0 && !$negative} {
    lappend failures "$check outside the groups"
  }
}

finish "flat timing $mode $corner" [lmap failure $failures {string cat "negative slack in " $failure}]
