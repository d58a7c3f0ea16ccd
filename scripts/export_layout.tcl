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

# Stitching leaves the nets that once fed the scan outputs under the ports' names. They are renamed,
# or the netlist would rename them alone and the parasitics would land on the ports' nets.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    $net rename "unbound_[regsub -all {\W} [$net getName] _]"
  }
}

write_verilog $out/$level.v

# A placed database has no wires yet, so its parasitics are estimated from the placement instead.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set parasitics [expr {$routed ? "extracted" : "estimated"}]
if {!$::env(CHECK_PARASITICS)} {
  set parasitics none
} elseif {$routed} {
  # the extraction of the flow, from this DEF, writes the parasitics
  write_def $out/$level.def
} else {
  set_routing_layers -signal $routing_layers -clock $clock_layers
  estimate_parasitics -placement -spef_file $out/$level.spef
}

# a built tree leaves only buffers on the net of the clock pin
set tree 1
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
    set tree 0
  }
}

set source [open $out/source.txt w]
puts $source "$database $parasitics [expr {$tree ? "tree" : "ideal"}]"
close $source
puts "PASS: $level netlist from $database, parasitics $parasitics"
