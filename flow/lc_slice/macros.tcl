# Factor SRAMs side by side against the east edge, pins facing west

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend names [$inst getName]
  }
}

# The row is centred on the east edge, so that the channels between the
# SRAMs open north and south alike. Corners sit on the site grid, and the
# bottom edge on the M4 pitch so that the SRAM pins lie on tracks.
set master [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]
set site_width 0.054
set track_pitch 0.048
set y [expr {round(($core_bottom + $core_top - $sram_height) / 2 / $track_pitch) * $track_pitch}]

set x $core_right
foreach name [lsort -dictionary -decreasing $names] {
  set x [expr {floor(($x - $sram_width) / $site_width) * $site_width}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  set x [expr {$x - $sram_pin_gap}]
}

source $::env(FLOW_DIR)/check_macros.tcl
