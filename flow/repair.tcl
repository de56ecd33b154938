# Port buffers, electrical repair and setup repair on estimated wires

source $::env(FLOW_DIR)/load_timing.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

buffer_ports
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $repair_setup_margin
