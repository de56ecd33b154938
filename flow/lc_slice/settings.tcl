# Slice settings, by stage

set block_lefs {}
set block_libs {}

# Floorplan
# The aspect ratio (height over width) makes the top near-square once two
# slices, a channel and the strips stand in each direction and the west column
# adds to the width.
set utilization 0.54
set aspect_ratio 1.24
set core_margin_x 0.864
set core_margin_y 1.08
set die_step_x 0.432
set die_step_y 0.54

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pins_north {clk_core lnk_valid lnk_ant* lnk_tag* lnk_i* lnk_q*}
set pins_south {imp_valid imp_ant* imp_i* imp_q*}
set pins_west {rst_n fw_* tap_* cfg_* scan_*}

# Macros
set sram_master fakeram7_256x32
set sram_pin_gap 8.0

# Taps
# Rows stop the pin gap short of each SRAM, which keeps the gap free of cells
# and leaves its tracks to the SRAM pins.
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 20
set macro_row_halo_x $sram_pin_gap
set macro_row_halo_y 2.16

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.12
set strap_pitch 2.88

# Scan chains by clock, stitched after global placement
set scan_enables [dict create clk_core scan_en]
set scan_chains [dict create clk_core {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}]
set scan_chain_end_exclude {}
set scan_band_height 10.0

# Global placement
set place_density 0.62
# The west edge holds the firmware, tap and configuration pins. Flops packed
# against it took M2 at the pin column one track over (run r17).
set pin_edge_keepout {west 1.728}

# Repair
set max_wire_length 200
set keep_port_buffers 0

# Routing layers
set min_routing_layer M2
set max_routing_layer M5
set min_clock_layer M4
set max_clock_layer M5

# Timing corners
# Setup is repaired at SS and hold at SS and FF, each corner with its own
# Liberty for cells and SRAMs.
set timing_corners {SS FF}
set setup_corner SS
set block_libs_by_corner [dict create SS {} TT {} FF {}]

# Clock tree
# The tree is estimated on M5, where it is routed. A skew bound of 25 ps keeps
# the port registers inside sign-off's 30 ps of the mean arrival. The SRAM
# clock pins stay off the tree while it is built and then each gets a buffer
# of its own from the parent of the nearest register leaf, so the SRAMs are
# neither balanced early nor a 25 fF load on a register leaf.
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 25
set clock_max_slew 60
set late_clock_masters [list $sram_master]

# Stage margins (ps)
# Each stage repairs to its own margin and reports its slack against it.
# A margin is the 95th percentile of how far the stage's slack lies above
# the signed-off slack on the 1,000 worst endpoints of the closing run,
# rounded up to 5 ps, at least 5 ps and 10 ps for hold at the clock tree and
# global route. Placement, whose clocks are ideal, takes the clock tree's.
# make margins-derived checks them against the last run (doc/flow.rst).
set setup_margin(placement) 10
set hold_margin(placement) 10
set setup_margin(clock_tree) 10
set hold_margin(clock_tree) 10
set setup_margin(global_route) 5
set hold_margin(global_route) 10
set setup_margin(detail_route) 10
set hold_margin(detail_route) 5

# Global route
# The M2 and M3 adjustments leave room for pin access under the dense
# multiplier array. Detailed routing starts only from a global route without
# overflow and with setup WNS no worse than this.
set routing_adjustment {M2 0.5 M3 0.3 M4 0.2 M5 0.2}
set route_start_slack -10

# Fill
# Each Vt has its own fill, since a gap takes the implant of its neighbours.
set filler_masters {}
foreach vt {L SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_masters ${name}_ASAP7_75t_$vt
  }
}

# Picture
set image_width 1000

# ECO
# The last repair, on the filled layout, keeps the detailed route's margins.
set setup_margin(eco) $setup_margin(detail_route)
set hold_margin(eco) $hold_margin(detail_route)

# Speed grade and variant
# A grade other than release 1.3's, named in LC_GRADE, or a variant of the
# layout, named in LC_VARIANT, sets its own values after these, in
# flow/LEVEL/NAME.tcl.
foreach name {LC_GRADE LC_VARIANT} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    source [file join [file dirname [info script]] $::env($name).tcl]
  }
}
