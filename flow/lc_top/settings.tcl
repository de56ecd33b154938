# Top settings, by stage

set block_lefs [list $::env(SLICE_VIEWS)/lc_slice.lef]
set block_libs [list $::env(SLICE_VIEWS)/lc_slice_$::env(CORNER).lib]

# Floorplan
# The slices stand in a 2x2 array east of the logic column, with narrow
# strips on the north, south and east sides. The column's width follows from
# the top's own cells, SRAMs and taps at this utilization of the area outside
# the slices. Slice corners sit on a grid that puts the slices' M4 and M5 pins
# on the top's tracks and their edges on the top's rows. The utilization
# leaves the column room for the first bus stage's fence as well, and the
# east strip is wide enough for the second stage's fence, its gap and the
# nbr_out port buffers.
set utilization 0.38
set channel_width 12.0
set strip_north 5.4
set strip_south 5.4
set strip_east 8.1
set core_margin_x 1.728
set core_margin_y 2.16
set die_step_x 0.432
set die_step_y 2.16
set array_step_x 0.432
set array_step_y 2.16
set slice_master lc_slice
set slice_places {u_slice0 {0 1} u_slice1 {1 1} u_slice2 {0 0} u_slice3 {1 0}}

# Pins
# Bus bit k of nbr_in and nbr_out stands at the same height, across the
# north row of slices, where the bus crosses on M6. Two M6 tracks a bit keep
# the 528 pins within the slice's height, so that no bit comes down into the
# channel between the rows. The core clock and the ports that feed all four
# slices enter above the channel cross.
set pin_layer_horizontal M4
set pin_layer_vertical M5
set bus_pin_layer M6
set bus_pin_pitch 0.128
set bus_width 528
set pins_column {clk_reg rst_reg_n reg_* rst_core_n scan_en_bus scan_en_reg scan_in* scan_out*}
set pins_west {clk_bus rst_bus_n}
set clock_pin clk_core
set pins_cross {scan_en cfg_block_id*}
set cross_pin_span 12.0

# Macros
set sram_master fakeram_256x128
set sram_orientation MY

# Bus stage fences, as tall as the bus pins' span and filled to 65%
set bus_fence_height 78.0
set bus_fence_density 0.65
set bus_fence_gap 1.08

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 20
set macro_row_halo_x 1.08
set macro_row_halo_y 1.08

# Power grid
# The M8 and M9 mesh carries one strap of each supply every mesh pitch, above
# M6 and M7 straps at the same pitch that take its current down to the
# slices' M5 supply pins and to the top's own M5 straps. The M6 and M7 straps
# are 0.544 um, the widest that the deck allows on M6: at 0.16 um each M6
# segment between an M7 strap and a slice pin dropped about 9 mV. The cut
# pitches are wider than the grid builder's own, which break the V6 spacing
# and the M8 to M9 via rules.
set rail_width 0.018
set rail_pitch 0.54
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.12
set strap_pitch 2.88
set mesh_width 1.6
set mesh_pitch 10.0
set bridge_width(M6) 0.544
set bridge_width(M7) 0.544
set stack_cut_pitch 0.078
set mesh_cut_pitch 0.114

# Sign-off draws each slice's current at the middle of each of its M5 supply
# pins. So the M6 and M8 straps come in VDD and VSS pairs, one pair crossing
# each slice row at its pins' middle height, and the pair pitch divides the
# distance between the two rows' middles (95.04 um) into ten.
set pair_layers {M6 M8}
set pair_spacing(M6) 0.4
set pair_spacing(M8) 1.04
set pair_count 10

# The M7 straps stand twice as dense as the mesh, since each M6 strap of a
# pair carries its slice row's whole current to them
set strap_pitch_of(M7) 5.0

# M9 straps every 5 um of each net, 1.4 um wide for the deck's 1 um spacing
# of wide metal, so that each bump covers two or three straps of its net
set strap_pitch_of(M9) 5.0
set top_mesh_width 1.4

# Scan chains by clock, stitched after global placement
set scan_enables [dict create clk_core scan_en clk_bus scan_en_bus clk_reg scan_en_reg]
set scan_chains [dict create \
  clk_core {{scan_in[8] scan_out[8]} {scan_in[9] scan_out[9]}} \
  clk_bus {{scan_in[10] scan_out[10]} {scan_in[11] scan_out[11]}} \
  clk_reg {{scan_in[12] scan_out[12]}}]
set scan_chain_end_exclude {*sync.capture*}
set scan_band_height 10.0

# Global placement
set place_density 0.60
set pin_edge_keepout {}

# Repair
set max_wire_length 200
# The top's port buffers are kept from the later repairs (see repair.tcl)
set keep_port_buffers 1

# Routing layers
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set max_clock_layer M7

# Timing corners
# Setup is repaired at SS and hold at SS and FF, each corner with its own
# Liberty for cells, SRAMs and the slice.
set timing_corners {SS FF}
set setup_corner SS
set block_libs_by_corner [dict create]
foreach corner {SS TT FF} {
  dict set block_libs_by_corner $corner [list $::env(SLICE_VIEWS)/lc_slice_$corner.lib]
}

# Clock tree
# Each slice is a sink whose insertion delay comes from its view, so the
# tree balances the top's own registers against the slices' registers. The
# target SRAMs are hung on the register tree after it is built, as in the
# slice.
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
set setup_margin(placement) 5
set hold_margin(placement) 10
set setup_margin(clock_tree) 5
set hold_margin(clock_tree) 10
set setup_margin(global_route) 5
set hold_margin(global_route) 10
set setup_margin(detail_route) 20
set hold_margin(detail_route) 5

# Global route
# M2 and M3 are cut back for pin access in the logic column. The upper
# layers keep all their tracks: the bus into the first stage, the slice
# ports in the channels and the estimator taps overflowed a few gcells with
# 10 to 20% taken off them.
set routing_adjustment {M2 0.5 M3 0.5 M4 0 M5 0 M6 0 M7 0}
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
