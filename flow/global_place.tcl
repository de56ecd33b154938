# Timing-driven global placement

source $::env(FLOW_DIR)/load_timing.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Every endpoint constrained and every register clocked
if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
  error "Constraints leave endpoints or registers untimed"
}

# Soft blockages keep the global placer's cells off strips along pin edges,
# whose M2 tracks the pins' escapes need
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach {edge depth} $pin_edge_keepout {
  set width [expr {round($depth * $dbu)}]
  switch $edge {
    west { set box [list [$core xMin] [$core yMin] [expr {[$core xMin] + $width}] [$core yMax]] }
    east { set box [list [expr {[$core xMax] - $width}] [$core yMin] [$core xMax] [$core yMax]] }
    south { set box [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $width}]] }
    north { set box [list [$core xMin] [expr {[$core yMax] - $width}] [$core xMax] [$core yMax]] }
  }
  [odb::dbBlockage_create $block {*}$box] setSoft
}

global_placement -timing_driven -routability_driven -density $place_density

# Fences hold their cells through global placement only. We release them
# here, so that the legalizer and the repairs may put buffers among the
# fenced cells, which otherwise find no room for hold buffers on short paths.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Every supply pin on its net
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName] has a supply pin on no net"
    }
  }
}
