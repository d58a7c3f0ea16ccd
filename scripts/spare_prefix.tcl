# name prefix of a level's spare cells, from its layout settings
proc spare_prefix {level platform} {
  set settings [interp create]
  $settings eval [list set platform $platform]
  $settings eval [list source flow/$level.tcl]
  set prefix [$settings eval {set spare_prefix}]
  interp delete $settings
  return $prefix
}
