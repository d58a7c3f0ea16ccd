source flow/setup.tcl
read_db $build/6_final.odb

# The views are written without the ports' driving cells, which would otherwise be counted
# into every arc of the model and hide hold at the top.
set sdc_in [open $::env(FLOW_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set views_sdc $build/views_$corner.sdc
set sdc_out [open $views_sdc w]
foreach line [split $sdc_text "\n"] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $sdc_out $line
  }
}
close $sdc_out
set ::clock_tree_built 1
read_sdc $views_sdc
source flow/parasitics.tcl
read_spef $build/$level.spef

write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
