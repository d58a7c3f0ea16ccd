source flow/setup.tcl
read_db $build/3_1_place_global.odb
read_sdc $::env(FLOW_SDC)
source flow/parasitics.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $dont_use

# scan chains by location
source flow/scan_stitch.tcl

# electrical repair
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

detailed_placement
improve_placement

# setup repair on placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns
detailed_placement

global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_2_place_detail.odb
write_def $build/3_2_place_detail.def
write_verilog $build/3_2_place_detail.v
