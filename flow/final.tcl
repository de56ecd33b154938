# Final checks and figures of the routed level

source $::env(FLOW_DIR)/load_corners.tcl
source $::env(FLOW_DIR)/stage_report.tcl

global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
set violations [block_figure route_violations]
if {$violations ne "0"} {
  error "The filled layout has $violations routing violations"
}

read_extracted $::env(STAGE_OUT).spef
read_tree_constraints
report_stage detail_route

set report $::env(REPORT_DIR)/timing_final.rpt
report_clock_latency > $report
report_clock_skew >> $report
foreach corner $timing_corners {
  report_checks -path_delay max -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack -format end -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack -format end -digits 1 >> $report
}
report_checks -path_delay max -scenes $setup_corner -group_path_count 5 -fields {slew cap fanout} \
  -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
