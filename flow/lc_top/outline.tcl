# Outline from the slice array and the top's own cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set slice [[ord::get_db] findMaster $slice_master]
set slice_width [expr {double([$slice getWidth]) / $dbu}]
set slice_height [expr {double([$slice getHeight]) / $dbu}]

set own_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $slice_master} {
    set own_area [expr {$own_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# The height is set by the array, with one grid step to spare for the
# rounding of the slice corners. Taps are estimated as in the slice, an end
# cap at each end of a row and one tap per two tap distances, in a few rounds.
set core_height [expr {$strip_south + 2 * $slice_height + $channel_width + $strip_north + $array_step_y}]
set tap [[ord::get_db] findMaster $tap_master]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set rows [expr {$core_height / 0.27}]
set taps 0.0
for {set round 0} {$round < 4} {incr round} {
  set free_area [expr {($own_area + $taps * $tap_area) / $utilization}]
  set core_width [expr {($free_area + 4 * $slice_width * $slice_height) / $core_height}]
  set taps [expr {$rows * (2 + $core_width / (2.0 * $tap_distance)) + 4 * 2 * $slice_height / 0.27}]
}

set die_width [expr {ceil(($core_width + 2 * $core_margin_x) / $die_step_x) * round($die_step_x * $dbu) / double($dbu)}]
set die_height [expr {ceil(($core_height + 2 * $core_margin_y) / $die_step_y) * round($die_step_y * $dbu) / double($dbu)}]
puts [format "Outline: own cells and SRAMs %.1f um2, slice %.3f x %.3f um, die %.3f x %.3f um, aspect %.3f" \
  $own_area $slice_width $slice_height $die_width $die_height [expr {$die_height / $die_width}]]

# A speed grade other than release 1.3's keeps release 1.3's die, so that one
# slot of the chip floorplan takes either grade.
if {[info exists fixed_die]} {
  lassign $fixed_die die_width die_height
  puts [format "Outline: fixed at release 1.3's die, %.3f x %.3f um" $die_width $die_height]
}
