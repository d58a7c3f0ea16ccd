set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# logic cells as anchors
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE" ||
      [string match ${spare_prefix}* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend logic [list [$inst getName] [$box xCenter] [$box yCenter]]
}

proc nearest {cells x y} {
  set best ""
  set best_distance 0
  foreach cell $cells {
    lassign $cell name cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $cell
      set best_distance $distance
    }
  }
  return $best
}

# cluster sites on a grid over the core
set anchors {}
lassign $spare_grid columns rows
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
    set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $rows}]
    lappend anchors [lrange [nearest $logic $x $y] 1 2]
  }
}

# more sites inside the units that a fix most likely touches
# Each unit's cells are cut into equal slices along its longer side, and a cluster goes to the cell nearest the
# middle of each slice.
foreach {unit count} $spare_units {
  set cells [lsearch -all -inline -glob -index 0 $logic $unit.*]
  if {![llength $cells]} {
    error "spare cells: no cells of unit $unit"
  }
  set xs [lmap cell $cells {lindex $cell 1}]
  set ys [lmap cell $cells {lindex $cell 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set cells [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $cells]
  set slice [expr {double([llength $cells]) / $count}]
  for {set part 0} {$part < $count} {incr part} {
    set members [lrange $cells [expr {int($part * $slice)}] [expr {int(($part + 1) * $slice) - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap cell $members {lindex $cell 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap cell $members {lindex $cell 2}]] / [llength $members]}]
    lappend anchors [lrange [nearest $members $x $y] 1 2]
  }
}

# clusters
# Cells are laid out from the anchor in short rows and left for detailed placement to make legal.
set tie_master [$db findMaster $spare_tie]
set row_height [$tie_master getHeight]
set row_width [expr {round($spare_row_width * $dbu)}]
set cluster 0
set gates 0
set area 0.0
foreach anchor $anchors {
  lassign $anchor anchor_x anchor_y
  set tag [format "%s%02d" $spare_prefix $cluster]
  set low [odb::dbNet_create $block ${tag}_low]
  set tie [odb::dbInst_create $block $tie_master ${tag}_tie]
  [$tie findITerm L] connect $low
  set x $anchor_x
  set y $anchor_y
  set members [list $tie]
  set index 0
  foreach cell $spare_cluster {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "spare cells: no master $cell"
    }
    set inst [odb::dbInst_create $block $master ${tag}_$index]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        [$inst findITerm [$mterm getName]] connect $low
      }
    }
    lappend members $inst
    incr index
    incr gates
  }
  foreach inst $members {
    set master [$inst getMaster]
    if {$x + [$master getWidth] > $anchor_x + $row_width} {
      set x $anchor_x
      set y [expr {$y + $row_height}]
    }
    $inst setLocation [expr {min($x, [$core xMax] - [$master getWidth])}] [expr {min($y, [$core yMax] - $row_height)}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth]}]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }

  # A dont_touch flop stops the clock tree builder, so only the gates, the tie cell and its net are held.
  foreach inst $members {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  incr cluster
}
puts [format "spare cells: %d gates in %d clusters with a tie cell each, %.1f um2" $gates $cluster $area]
