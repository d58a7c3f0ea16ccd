source flow/setup.tcl
read_db $build/5_4_power.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/parasitics.tcl

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
