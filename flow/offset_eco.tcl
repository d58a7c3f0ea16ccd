source flow/setup.tcl
read_db $build/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/parasitics.tcl
read_spef $build/5_2_route.spef

# scheduled offsets on extracted wires
# Global routes misjudge the clock wires by several ps, so each offset is measured again on the routed layout and
# brought nearer the plan by threshold-voltage swaps of its delay cells, which change no wire.
source flow/skew_schedule.tcl
source flow/apply_skew.tcl
report_skew_schedule
tune_offset_cells
report_skew_schedule

write_db $build/5_3_offsets.odb
