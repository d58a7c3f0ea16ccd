# Each seed is a trial, kept when it closes and taken back otherwise.
foreach seed $route_seeds {
  begin_trial
  set violations [route_with_seed $seed -droute_time_limit $route_time_limit]
  puts "detailed route with seed $seed: $violations violations"
  if {!$violations || $seed eq [lindex $route_seeds end]} {
    end_trial -keep
    break
  }
  end_trial -undo
}
