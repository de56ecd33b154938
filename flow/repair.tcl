# Port buffers, electrical repair, and setup and hold repair on estimated wires

source $::env(FLOW_DIR)/load_corners.tcl
estimate_parasitics -placement

buffer_ports
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin(placement)

# Clocks are still ideal here. The paths that miss hold without any skew
# (SRAM data inputs, registers next to input ports) need their buffers
# whatever tree is built, so they get them before the tree.
repair_timing -hold -hold_margin $hold_margin(placement) -setup_margin $setup_margin(placement)
