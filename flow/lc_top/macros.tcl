# Slices in a 2x2 array, target SRAMs stacked at the west edge

source $::env(FLOW_DIR)/$::env(LEVEL)/slice_array.tcl

# Slices, all unmirrored
foreach {name place} $slice_places {
  lassign $place column row
  place_macro -macro_name $name -location [list [expr {double($column_x($column)) / $dbu}] \
    [expr {double($row_y($row)) / $dbu}]] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# Target SRAMs mirrored so that their pins face east, centred on the core
# height, with the bottom edges on the M4 pitch so that the pins lie on tracks
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend names [$inst getName]
  }
}
set master [[ord::get_db] findMaster $sram_master]
set sram_height [$master getHeight]
set track_pitch [expr {round(0.048 * $dbu)}]
set stack_height [expr {[llength $names] * $sram_height}]
set y [expr {(([$core yMin] + [$core yMax] - $stack_height) / 2 / $track_pitch) * $track_pitch}]
foreach name [lsort -dictionary -decreasing $names] {
  place_macro -macro_name $name -location [list [expr {double([$core xMin]) / $dbu}] \
    [expr {double($y) / $dbu}]] -orientation $sram_orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  incr y $sram_height
}

source $::env(FLOW_DIR)/check_macros.tcl
