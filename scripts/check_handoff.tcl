source scripts/check_report.tcl

set platform $::env(PLATFORM_DIR)
set folder $::env(HANDOFF_FOLDER)
set level $::env(HANDOFF_LEVEL)
set part $::env(HANDOFF_PART)
set corners {SS TT FF}
set check "$level $part"

proc need {path} {
  global check
  if {![file isfile $path]} {
    report "FAIL: $check: $path is missing"
    exit 1
  }
  return $path
}

# slack, endpoint and arrival of the worst path, or nothing
proc worst_path {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {$paths eq ""} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]] [get_property $path arrival]]
}

set failures {}
read_lef $platform/lef/asap7_tech_1x_201209.lef

if {$part eq "views"} {
  # abstract and timing models alone, every corner, under a wrapper that holds one instance
  define_corners {*}$corners
  read_lef [need $folder/$level.lef]
  foreach corner $corners {
    read_liberty -corner $corner [need $folder/${level}_$corner.lib]
  }
  read_verilog [need $::env(HANDOFF_WRAPPER)]
  link_design ${level}_wrapper

  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL" || ![$master isBlock]} {
    report "FAIL: $check: $level.lef holds no block $level"
    exit 1
  }
  set abstract_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend abstract_pins [$mterm getName]
    }
  }
  set abstract_pins [lsort $abstract_pins]
  foreach corner $corners {
    if {[get_lib_cells -quiet ${level}_$corner/$level] eq ""} {
      lappend failures "${level}_$corner.lib has no cell $level"
      continue
    }
    set model_pins [lsort [lmap pin [get_lib_pins ${level}_$corner/$level/*] {get_name $pin}]]
    if {$model_pins ne $abstract_pins} {
      lappend failures "pins of ${level}_$corner.lib differ from $level.lef"
    }
  }
  report "$level: abstract [llength $abstract_pins] signal pins, [ord::dbu_to_microns [$master getWidth]] x\
    [ord::dbu_to_microns [$master getHeight]] um"

  # Each port is timed against the clocks whose arcs reach its block pin. The period is far above any arc, so
  # the figures below are the model's own clock-to-output, setup and hold times.
  set clock_pins [lmap pin [get_lib_pins ${level}_SS/$level/*] {
    if {![get_property $pin is_clock]} {
      continue
    }
    get_name $pin
  }]
  foreach pin $clock_pins {
    create_clock -name $pin -period 10000 [get_ports $pin]
  }
  set untimed {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_name $port]
    set direction [get_property $port direction]
    set timed 0
    foreach clock_pin $clock_pins {
      if {[get_timing_edges -from [get_pins u_block/$clock_pin] -to [get_pins u_block/$name]] eq ""} {
        continue
      }
      if {$direction eq "input"} {
        set_input_delay 0 -clock $clock_pin -add_delay $port
      } else {
        set_output_delay 0 -clock $clock_pin -add_delay $port
      }
      set timed 1
    }
    if {!$timed} {
      lappend untimed $name
    }
  }
  report "$level: clocks [join $clock_pins {, }]; pins without arcs: [expr {[llength $untimed] ? [join $untimed {, }] : "none"}]"
  check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks -unconstrained_endpoints

  foreach corner $corners {
    set output [worst_path max -corner $corner -to [all_outputs]]
    set setup [worst_path max -corner $corner -from [all_inputs -no_clocks]]
    set hold [worst_path min -corner $corner -from [all_inputs -no_clocks]]
    if {$output eq "" || $setup eq "" || $hold eq ""} {
      lappend failures "no timed path at $corner"
      continue
    }
    set clock_to_output($corner) [lindex $output 2]
    report [format "%s %s: clock to output up to %.1f ps (%s), setup time up to %.1f ps (%s), hold time up to %.1f ps (%s)" \
      $level $corner $clock_to_output($corner) [lindex $output 1] [expr {10000 - [lindex $setup 0]}] \
      [lindex $setup 1] [expr {-[lindex $hold 0]}] [lindex $hold 1]]
  }
  # a model written with several corners loaded carries the slow clock-to-output at every corner
  if {[info exists clock_to_output(SS)] && [info exists clock_to_output(FF)] \
      && $clock_to_output(FF) >= $clock_to_output(SS)} {
    lappend failures "clock to output at FF is not below SS"
  }
} else {
  # netlist, parasitics and constraints of one mode at one corner, on the kit's cells and the views below
  set mode $::env(HANDOFF_MODE)
  set corner $::env(HANDOFF_CORNER)
  set check "$level $mode $corner"
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_128x64.lef
  foreach block $::env(HANDOFF_BLOCKS) {
    read_lef [need $folder/$block.lef]
  }
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
    }
  }
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
  foreach block $::env(HANDOFF_BLOCKS) {
    read_liberty [need $folder/${block}_$corner.lib]
  }
  read_verilog [need $folder/$level.v]
  link_design $level

  read_spef [need $folder/${level}_$corner.spef]
  read_sdc [need $folder/${level}_$mode.sdc]

  # Spare flops keep their clock pins tied low, so those pins are taken out of each warning's list and counted.
  # A warning is printed again for the log check while anything else is left in it.
  source scripts/spare_prefix.tcl
  set spare_prefix [spare_prefix $level $platform]
  with_output_to_variable setup_log {
    check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
  }
  set messages {}
  foreach line [split $setup_log "\n"] {
    if {[llength $messages] && [regexp {^\s+(\S+)$} $line -> item]} {
      lset messages end 1 [concat [lindex $messages end 1] [list $item]]
    } elseif {$line ne ""} {
      lappend messages [list $line {}]
    }
  }
  set spare_pins 0
  foreach entry $messages {
    lassign $entry line items
    set others [lsearch -all -inline -not -glob $items ${spare_prefix}*]
    incr spare_pins [expr {[llength $items] - [llength $others]}]
    if {![llength $items] || [llength $others]} {
      puts $line
      foreach item $others {
        puts "  $item"
      }
    }
  }
  report "$check: $spare_pins pins of spare cells left out of the constraint warnings"

  set setup [worst_path max]
  set hold [worst_path min]
  if {$setup eq "" || $hold eq ""} {
    lappend failures "no timed path"
  } else {
    report [format "%s: %d instances, %d clocks, setup %.1f ps (%s), hold %.1f ps (%s)" $check \
      [llength [get_cells *]] [llength [all_clocks]] [lindex $setup 0] [lindex $setup 1] [lindex $hold 0] \
      [lindex $hold 1]]
  }
}

finish "hand-off read-back of $check" $failures
