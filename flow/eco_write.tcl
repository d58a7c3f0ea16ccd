source flow/read_def.tcl

write_db $::env(FLOW_BUILD)/7_eco.odb
write_def $::env(FLOW_BUILD)/7_eco.def
write_verilog $::env(FLOW_BUILD)/7_eco.v

