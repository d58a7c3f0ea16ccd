source flow/setup.tcl
read_db $build/6_final.odb

# Port budgets take as reference the register at the mean clock arrival, so the parasitics are read before
# the constraints pick it.
source flow/parasitics.tcl
read_spef $build/$level.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
write_sdc -digits 3 $::env(FLOW_SDC_OUT)
