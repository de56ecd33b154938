# Slice array corners, from the core and the slice's size

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set slice [[ord::get_db] findMaster $slice_master]
set step_x [expr {round($array_step_x * $dbu)}]
set step_y [expr {round($array_step_y * $dbu)}]
set channel [expr {round($channel_width * $dbu)}]

# Corners are rounded towards each other, so no channel grows past its width
set column_x(1) [expr {(([$core xMax] - round($strip_east * $dbu) - [$slice getWidth]) / $step_x) * $step_x}]
set column_x(0) [expr {-((-($column_x(1) - $channel - [$slice getWidth])) / $step_x) * $step_x}]
set row_y(0) [expr {-((-([$core yMin] + round($strip_south * $dbu))) / $step_y) * $step_y}]
set row_y(1) [expr {(($row_y(0) + [$slice getHeight] + $channel) / $step_y) * $step_y}]

# M6 strap pairs, one centred on each slice row's pin middles
set pair_pitch [expr {double($row_y(1) - $row_y(0)) / $dbu / $pair_count}]
set pair_half [expr {($bridge_width(M6) + $pair_spacing(M6)) / 2}]
set pair_centre [expr {(double($row_y(0)) + [$slice getHeight] / 2.0) / $dbu}]
