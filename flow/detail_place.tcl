# Legal placement

source $::env(FLOW_DIR)/load_corners.tcl
source $::env(FLOW_DIR)/stage_report.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

# Every cell reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_stage placement
