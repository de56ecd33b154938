# Rows cut at the macros, end caps and taps

tapcell -tapcell_master $tap_master -endcap_master $tap_master \
  -distance $tap_distance -halo_width_x $macro_row_halo_x -halo_width_y $macro_row_halo_y
