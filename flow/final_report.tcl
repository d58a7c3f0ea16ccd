source flow/setup.tcl
read_db $build/6_final.odb
source flow/parasitics.tcl

# Each corner reads the parasitics for itself, which OpenROAD needs with several corners loaded. Port budgets
# take as reference the register at the mean clock arrival, so the parasitics are read before the constraints
# pick it.
if {[llength $corners] > 1} {
  foreach scene $corners {
    read_spef -corner $scene $build/$level.spef
  }
} else {
  read_spef $build/$level.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

source flow/skew_schedule.tcl
source flow/apply_skew.tcl
report_skew_schedule
set stage 6_final
source flow/report_stage.tcl
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $build/reports/6_final_paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $build/reports/6_final_paths.rpt

# paths through the pins that a metal-only patch connected
if {[info exists ::env(FLOW_PATCH)]} {
  source flow/eco_paths.tcl
}
