initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_margin
source $platform/openRoad/make_tracks.tcl
align_tracks

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
puts [format "core: %.2f x %.2f um" [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]
