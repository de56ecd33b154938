# Outline from utilization at the synthesized netlist

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Taps count towards utilization. We estimate them as the tap stage places
# them, an end cap at each end of a row and one tap per two tap distances of
# row, and settle the core size in a few rounds.
set tap [[ord::get_db] findMaster $tap_master]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set row_height 0.27
set core_area [expr {$instance_area / $utilization}]
for {set round 0} {$round < 4} {incr round} {
  set core_width [expr {sqrt($core_area / $aspect_ratio)}]
  set core_height [expr {$core_width * $aspect_ratio}]
  set rows [expr {$core_height / $row_height}]
  set taps [expr {$rows * (2 + $core_width / (2.0 * $tap_distance))}]
  set core_area [expr {($instance_area + $taps * $tap_area) / $utilization}]
}

set die_width [expr {round(($core_width + 2 * $core_margin_x) / $die_step_x) * round($die_step_x * $dbu) / double($dbu)}]
set die_height [expr {round(($core_height + 2 * $core_margin_y) / $die_step_y) * round($die_step_y * $dbu) / double($dbu)}]
puts [format "Outline: cells and macros %.1f um2, about %d taps, die %.3f x %.3f um" \
  $instance_area [expr {round($taps)}] $die_width $die_height]

# A speed grade other than release 1.3's keeps release 1.3's die, so that one
# slot of the chip floorplan takes either grade.
if {[info exists fixed_die]} {
  lassign $fixed_die die_width die_height
  puts [format "Outline: fixed at release 1.3's die, %.3f x %.3f um" $die_width $die_height]
}
