# Repair on global routes, rerouting only the nets that it changes

source $::env(FLOW_DIR)/load_corners.tcl
source $::env(FLOW_DIR)/stage_report.tcl

# A saved database keeps its routes as guides, which take no incremental
# update, so the global route is made again first. It comes out as the
# global route stage left it.
set congestion $::env(REPORT_DIR)/congestion_repair.rpt
file delete $congestion
global_route -allow_congestion
estimate_parasitics -global_routing
read_tree_constraints

global_route -start_incremental

# Electrical repair runs only where a limit is broken. On global routes it
# would otherwise buffer most nets that cross the slices, which no limit asks
# for, and crowd the channels.
set broken [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
if {$broken > 0} {
  repair_design -max_wire_length $max_wire_length
}

repair_timing -setup -setup_margin $setup_margin(global_route)
repair_timing -hold -hold_margin $hold_margin(global_route)
detailed_placement
check_placement -verbose

global_route -end_incremental -congestion_report_file $congestion
route_overflow $congestion

estimate_parasitics -global_routing
report_stage global_route
