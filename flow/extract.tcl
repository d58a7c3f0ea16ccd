source flow/read_def.tcl

# The technology LEF leaves the cuts at no resistance, and the extractor reads them from the database in ohms.
# The kit's setRC.tcl gives them in kilohms, the unit of its Liberty, for estimates only.
set rc_file [open $platform/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
set cuts [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $rc_text]
if {![llength $cuts]} {
  error "no via resistance in $platform/setRC.tcl"
}
foreach {line layer kilohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
}

# the rules file holds a single model
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_SPEF)
