# Repair on the built tree: setup at the slow corner, hold at both

source $::env(FLOW_DIR)/load_corners.tcl
source $::env(FLOW_DIR)/stage_report.tcl
estimate_parasitics -placement
read_tree_constraints

repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin(clock_tree)

# Hold repair stops at its target by its own timing, and legalization then
# shifts the new buffers' neighbours, which took up to 0.1 ps off the stage's
# report. A round that leaves the legalized placement under the margin is
# repeated with the target 1 ps higher. The first round aims at the margin
# itself, since a higher target buffers the slice's scan enable further and
# costs the top its setup slack into the slices.
for {set round 1} {$round <= 3} {incr round} {
  set hold_target [expr {$hold_margin(clock_tree) + $round - 1}]
  repair_timing -hold -hold_margin $hold_target -setup_margin $setup_margin(clock_tree)
  detailed_placement
  estimate_parasitics -placement
  set worst [worst_slack_of min]
  puts [format "hold repair round %d: target %.1f ps, worst hold %.2f ps after legalization" \
    $round $hold_target $worst]
  if {$worst >= $hold_margin(clock_tree)} {
    break
  }
}

check_placement -verbose
report_stage clock_tree
