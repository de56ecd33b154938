# Placed timing at the slow corner, ideal clocks and estimated wires

source $::env(FLOW_DIR)/load_timing.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

set report $::env(TARGET)
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 >> $report

# A trial global route gives the congestion table in the log. Nothing of it
# is saved.
global_route -allow_congestion -verbose
