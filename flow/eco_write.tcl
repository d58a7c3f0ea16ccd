source flow/read_def.tcl
set work $::env(ECO_WORK)

write_db $::env(FLOW_BUILD)/7_eco.odb
write_def $::env(FLOW_BUILD)/7_eco.def
write_verilog $::env(FLOW_BUILD)/7_eco.v

# the router's own check around each changed net
set boxes [open $work/boxes.txt]
set index 0
foreach box [split [string trim [read $boxes]] \n] {
  drt::check_drc -box $box -output_file $work/drc_$index.rpt
  incr index
}
close $boxes
