set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : $corner}]

source flow/kit.tcl
source flow/$level.tcl

# A layout tool may bring stage scripts of its own, in the folder that its make include names.
proc hook {name} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
    uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
    return 1
  }
  return 0
}

if {![hook slack]} {
  source flow/slack.tcl
}

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}

# timing libraries, one corner or several
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach library_corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $library_corner] : {}}]
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      read_liberty {*}$corner_option [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${library_corner}_nldm_${date}.lib*]
    }
  }
  foreach lib $macro_libs($library_corner) {
    read_liberty {*}$corner_option $lib
  }
}
