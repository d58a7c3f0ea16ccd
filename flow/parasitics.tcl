source $platform/setRC.tcl
foreach {layer resistance} $layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
