proc stage_slack {side scene} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack -corner $scene]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}]
}

proc stage_tns {scene} {
  set total 0.0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 0 -corner $scene] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return $total
}
