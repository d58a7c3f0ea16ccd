set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# slow corner, three thresholds
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
    read_liberty [glob $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib*]
  }
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# cells
# DFFHQx4 has no scan twin, and the platform bars the xp and x1p sizes for pin access
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQ* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# design
set options [list -top $top]
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend options -parameter $parameter
}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)

# per-unit counts and equivalence need the units and registers as written
set units {}
foreach unit $::env(SYNTH_UNITS) {
  if {[lsearch -glob $::env(SYNTH_FILES) */$unit.sv] >= 0} {
    lappend units $unit
  }
}
if {[llength $units]} {
  set_keep_hierarchy {*}$units
}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates for register banks
# Sets under 8 bits keep their multiplexers, because a gate's clock pin draws about two flops' clock power.
# Sixteen flops behind one gate keep its net within the reach of an ICGx1 without a tree behind it.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8 -max_bits 16

# constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# build
file delete -force $out/synth_stages $out/synth_hints
synthesize -stages $out/synth_stages
write_hints $out/synth_hints

# reports
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 40 -group_path_count 10 > $out/synth_paths.txt
report_self_check > $out/synth_check.txt
write_register_record -flat $out/synth_registers.tsv

# worst path into each unit
set ends [dict create]
foreach pin [all_registers -data_pins] {
  set name [get_full_name [$pin instance]]
  set unit [expr {[string first / $name] < 0 ? $top : [string range $name 0 [string last / $name]-1]}]
  dict lappend ends $unit $pin
}
file delete $out/synth_units.txt
foreach unit [lsort [dict keys $ends]] {
  report_checks -to [dict get $ends $unit] -path_count 1 >> $out/synth_units.txt
}

write_netlist -flat -paths $out/1_synth.v
