# Fill every gap in the rows, then check the routing again

source $::env(FLOW_DIR)/load_corners.tcl
source $::env(FLOW_DIR)/stage_report.tcl

filler_placement $filler_masters
global_connect
check_placement -verbose

drt::check_drc -output_file $::env(REPORT_DIR)/fill_drc.rpt
route_violations $::env(REPORT_DIR)/fill_drc.rpt

read_extracted $::env(STAGE_OUT).spef
read_tree_constraints
report_stage detail_route
