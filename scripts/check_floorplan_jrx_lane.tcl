foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted right
  foreach pattern $west_ports {
    if {[string match $pattern $name]} {
      set wanted left
    }
  }
  set side [pin_side $bterm]
  if {$side ne $wanted} {
    lappend failures "pin $name is on the $side edge, not $wanted"
  }
}

set aspect [expr {double([$die dx]) / [$die dy]}]
lappend notes [format "outline %.2f x %.2f um, aspect %.2f" [um [$die dx]] [um [$die dy]] $aspect]
if {abs($aspect - 1.0 / $aspect_ratio) > 0.1} {
  lappend failures [format "outline aspect %.2f is not %.1f" $aspect [expr {1.0 / $aspect_ratio}]]
}
