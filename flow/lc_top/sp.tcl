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
