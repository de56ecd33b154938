# Top settings of the 1.125 GHz speed grade, read after settings.tcl
# Every value not set here is release 1.3's.

# Floorplan
# Release 1.3's die, which its utilization gave from the cells of the
# 1.0625 GHz synthesis
set fixed_die {203.904 198.72}

# Pins
set fixed_pins [file join [file dirname [info script]] pins_release_1_3.csv]

# Stage margins (ps)
# The release's rule on this grade's own correlation, with placement judged
# by its own estimate of the signed-off layout (doc/flow.rst, stage
# margins). With release 1.3's 5 ps the clock tree read 12 ps above sign-off
# at the 95th percentile, and with 15 ps it read 3.5 ps, so its margin
# stands at 10, one step over the lower figure (run r20).
set placement_margin_rule estimate
set setup_margin(placement) 10
set setup_margin(clock_tree) 10
