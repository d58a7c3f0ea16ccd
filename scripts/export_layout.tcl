set level $::env(FLOW_LEVEL)
set database $::env(CHECK_DB)
set out $::env(CHECK_OUT)

if {![file exists $database]} {
  puts "FAIL: no database $database"
  exit 1
}
file mkdir $out
source flow/setup.tcl
read_db $database
source flow/parasitics.tcl

write_verilog $out/$level.v

# A placed database has no wires yet, so its parasitics are estimated from the placement instead.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$level.spef
} else {
  set_routing_layers -signal $routing_layers -clock $clock_layers
  estimate_parasitics -placement -spef_file $out/$level.spef
}

set source [open $out/source.txt w]
puts $source "$database [expr {$routed ? "extracted" : "estimated"}]"
close $source
puts "PASS: $level netlist and parasitics from $database"
