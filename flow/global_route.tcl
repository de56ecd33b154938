# Global route, where congestion is judged

source $::env(FLOW_DIR)/load_corners.tcl
source $::env(FLOW_DIR)/stage_report.tcl

set congestion $::env(REPORT_DIR)/congestion.rpt
file delete $congestion
global_route -allow_congestion -verbose -congestion_report_file $congestion
route_overflow $congestion

estimate_parasitics -global_routing
read_tree_constraints
report_stage global_route
