# Timing views of the slow and fast corners, constraints and wire estimates

source $::env(LAYOUT_HOOKS)

define_corners {*}$timing_corners
foreach corner $timing_corners {
  set role [dict get {SS slow TT typical FF fast} $corner]
  foreach lib [concat $tech(libs_$role) $tech(macro_libs) [dict get $block_libs_by_corner $corner]] {
    read_liberty -corner $corner $lib
  }
}
set_dont_use $tech(dont_use)

source $tech(layer_rc)
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
foreach {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

read_sdc $::env(SDC_FILE)

# Once the tree stands, port budgets count from the registers' mean clock
# arrival, which the constraints find only on a second reading with
# clock_tree_built set and parasitics in place.
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Extracted parasitics for both corners, from the platform's rules. The
# timer reads them back from SPEF, one corner at a time, so that each corner
# is annotated alike.
proc read_extracted {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner $::timing_corners {
    read_spef -corner $corner $spef
  }
}
