set level $::env(FLOW_LEVEL)
set platform $::env(PLATFORM_DIR)
set database $::env(CHECK_DB)

if {![file exists $database]} {
  report "FAIL: $level: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_um2 {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# instances by kind
# Spare cells and their tie cells are kept apart from the logic.
source scripts/spare_prefix.tcl
set spare_prefix [spare_prefix $level $platform]
set logic_cells {}
set spare_cells {}
set taps {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    lappend taps $inst
  } elseif {[$master isFiller]} {
    continue
  } elseif {[string match ${spare_prefix}* [$inst getName]]} {
    lappend spare_cells $inst
  } else {
    lappend logic_cells $inst
  }
}
if {![llength $logic_cells]} {
  report "FAIL: $level: $database holds no standard cells"
  exit 1
}
