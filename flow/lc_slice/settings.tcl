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
set macro_row_halo_y 1.08

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.12
set strap_pitch 2.88

# Scan chains by clock, stitched after global placement
set scan_chains [dict create clk_core {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}]
set scan_chain_end_exclude {}
set scan_band_height 10.0

# Global placement
set place_density 0.62

# Repair
set max_wire_length 200
set repair_setup_margin 0

# Routing layers
set min_routing_layer M2
set max_routing_layer M5

# Picture
set image_width 1000
