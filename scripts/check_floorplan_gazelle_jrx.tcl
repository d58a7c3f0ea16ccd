set lanes {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $lane_master} {
    lappend lanes [list [$inst getName] $inst]
  }
}
set lanes [lsort -dictionary -index 0 $lanes]

# lane stack
set above ""
foreach entry $lanes {
  set box [[lindex $entry 1] getBBox]
  if {$above ne ""} {
    set channel [um [expr {[$above yMin] - [$box yMax]}]]
    if {$channel <= 0 || $channel > $lane_channel_limit} {
      lappend failures [format "channel above %s is %.2f um" [lindex $entry 0] $channel]
    }
  }
  set above $box
  set column [um [expr {[$box xMin] - [$core xMin]}]]
  if {$column - $macro_halo_x < $phy_column_min} {
    lappend failures [format "rows west of %s are %.2f um wide" [lindex $entry 0] [expr {$column - $macro_halo_x}]]
  }
}

# pin sides by lane
set strip_left [[lindex $lanes 0 1] getBBox]
set strip_left [$strip_left xMax]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set lane ""
  if {[regexp {^(phy_data|rx_clk|rx_rst_n)(\d)} $name -> prefix index]} {
    set wanted left
    set lane $index
  } elseif {[regexp {^out_data\[(\d+)\]} $name -> bit]} {
    set wanted right
    set lane [expr {$bit / 40}]
  } elseif {[string match out_* $name]} {
    set wanted right
  } else {
    set wanted top
  }
  set side [pin_side $bterm]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {$side ne $wanted} {
    lappend failures "pin $name is on the $side edge, not $wanted"
  } elseif {$lane ne ""} {
    set band [[lindex $lanes $lane 1] getBBox]
    if {[$box yMin] < [$band yMin] || [$box yMax] > [$band yMax]} {
      lappend failures "pin $name lies outside the band of lane $lane"
    }
  } elseif {$wanted eq "top" && [$box xMin] < $strip_left} {
    lappend failures "pin $name lies west of the strip"
  }
}
