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

# mean insertion of each clock
# The level above balances this block's clock pins on the mean arrival at its registers, which lies below the clock
# tree path of the timing model. It is given for several slews at the clock port, since the top's tree drives the
# pin with its own. Offsets, clock gates and macros are left out.
if {$corner eq "SS"} {
  source flow/skew_schedule.tcl
  source flow/apply_skew.tcl
  set scheduled {}
  foreach offset $skew_schedule {
    if {[dict get $offset level] eq $level} {
      foreach iterm [offset_sinks $offset] {
        dict set scheduled [get_full_name [sta_pin $iterm]] 1
      }
    }
  }
  set_propagated_clock [all_clocks]
  set insertion_file [open $build/${level}_insertion.tcl w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins {}
    foreach pin [all_registers -clock $name -clock_pins] {
      if {![dict exists $scheduled [get_full_name $pin]] && ![get_property [get_cells -of_objects $pin] is_macro]} {
        lappend pins $pin
      }
    }
    if {![llength $pins]} {
      continue
    }
    set table {}
    foreach slew {0 10 20 30 40} {
      set_input_transition $slew [get_ports $name]
      set insertion [expr {[mean_arrival $pins] - [get_property [get_ports $name] arrival_max_rise]}]
      lappend table $slew [format %.2f $insertion]
    }
    puts $insertion_file [list set block_insertion($name) $table]
  }
  close $insertion_file
}
