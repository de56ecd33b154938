# Detailed route, started only from a global route without overflow and with
# setup nearly met

source $::env(FLOW_DIR)/load_corners.tcl
source $::env(FLOW_DIR)/stage_report.tcl
estimate_parasitics -global_routing
read_tree_constraints

set overflow [block_figure route_overflow]
if {$overflow ne "0"} {
  error "Detailed route not started: global route overflow is $overflow"
}
set worst [lindex [corner_slack max $setup_corner] 0]
if {$worst < $route_start_slack} {
  error "Detailed route not started: setup WNS $worst ps at global route is under $route_start_slack ps"
}

detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
route_violations $::env(REPORT_DIR)/route_drc.rpt

read_extracted $::env(STAGE_OUT).spef
read_tree_constraints
report_stage detail_route
