# Timing-driven global placement

source $::env(FLOW_DIR)/load_timing.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Every endpoint constrained and every register clocked
if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
  error "Constraints leave endpoints or registers untimed"
}

global_placement -timing_driven -routability_driven -density $place_density

# Every supply pin on its net
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName] has a supply pin on no net"
    }
  }
}
