source flow/setup.tcl
read_db $build/5_3_offsets.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/parasitics.tcl

# Extraction drops the router's patches from the database, so the layout is written first.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$level.spef
read_spef $build/$level.spef

source flow/skew_schedule.tcl
source flow/apply_skew.tcl
report_skew_schedule
set stage 6_final
source flow/report_stage.tcl
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $build/reports/6_final_paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $build/reports/6_final_paths.rpt
