source flow/setup.tcl
read_def $::env(FLOW_DEF)

set options {}
if {[info exists ::env(FLOW_IMAGE_HIDE)]} {
  foreach control $::env(FLOW_IMAGE_HIDE) {
    lappend options -display_option [list $control false]
  }
}
save_image {*}$options -width $::env(FLOW_IMAGE_WIDTH) $::env(FLOW_IMAGE)
