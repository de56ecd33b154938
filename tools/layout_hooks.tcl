# Options of the router's own that the layout stages use

# The tree builder spends skew on setup unless it is bounded, and aims at the
# libraries' slew limit unless told otherwise.
proc clock_tree_options {} {
  return [list -max_skew $::clock_max_skew -max_slew $::clock_max_slew]
}

# The router's own trial route of a copy, without timing, which tells
# whether the design routes clean where the congestion report lists a place
# over its adjusted capacity only
proc design_routes {report_file} {
  return [check_routability -allow_congestion -report_file $report_file]
}

# Hold repair of the endpoints under the target alone, each aimed this much
# past it. By default the repair also pads endpoints that meet the target
# narrowly.
proc hold_repair_options {beyond} {
  return [list -hold_missed_only -hold_beyond $beyond]
}
