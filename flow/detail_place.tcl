# Legal placement

source $::env(FLOW_DIR)/load_timing.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

detailed_placement
optimize_mirroring
check_placement -verbose

# Every cell reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS
