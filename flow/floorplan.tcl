# Die, core, rows and tracks

foreach lef [concat $tech(lefs) $tech(macro_lefs) $block_lefs] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

source $::env(FLOW_DIR)/$::env(LEVEL)/outline.tcl

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
