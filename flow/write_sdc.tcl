source flow/setup.tcl
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/parasitics.tcl
read_spef $build/$level.spef
write_sdc -digits 3 $::env(FLOW_SDC_OUT)
