# Top settings of the spare-cell base, read after settings.tcl
# Every value not set here is release 1.3's.

# Floorplan
# Release 1.3's die, so that the base takes release 1.3's slot
set fixed_die {203.904 198.72}

# Pins
set fixed_pins [file join [file dirname [info script]] pins_release_1_3.csv]

# Stage margins (ps)
# Placement is judged by its own estimate of the signed-off layout
# (doc/flow.rst, stage margins).
set placement_margin_rule estimate

# The release's rule on the base's own correlation (doc/flow.rst, stage
# margins). The clock tree's figure moves with its own margin, since most of
# the 1,000 worst endpoints are scan-enable pins whose tree the later stages
# build again: 5 in use read 40, 20 read 25, 25 read 25, 30 and 40 read 5.
# 25 is the lowest margin that its own build confirms (run r22).
set setup_margin(placement) 10
set setup_margin(clock_tree) 25
set setup_margin(detail_route) 15
set setup_margin(eco) $setup_margin(detail_route)
