source flow/setup.tcl
read_db $build/2_2_scan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/pdn_$level.tcl

pdngen
write_db $build/2_3_pdn.odb
