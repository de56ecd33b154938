# Picture of a placed or routed level

source $::env(TECH_TCL)
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
foreach lef [concat $tech(lefs) $tech(macro_lefs) $block_lefs] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells, macros, blockages and pins, without the grid's wires
# A picture to be labelled spans the die exactly, so that its scale is known.
set area {}
if {[info exists ::env(IMAGE_DIE)]} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set area [list -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]]
}
# A routed top can leave out its upper layers, so that the slices under its
# own M6 and M7 wiring show
set hidden {}
if {[info exists ::env(IMAGE_HIDE_LAYERS)]} {
  foreach layer $::env(IMAGE_HIDE_LAYERS) {
    lappend hidden -display_option [list Layers/$layer false]
  }
}
save_image -width $image_width {*}$area \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} {*}$hidden \
  $::env(IMAGE_FILE)
