# Slice pins by edge, each bus kept together in bit order

set port_names [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]

foreach edge {north south west} region {top bottom left} {
  foreach pattern [set pins_$edge] {
    set names [lsort -dictionary [lsearch -all -inline -glob $port_names $pattern]]
    if {[llength $names] > 1} {
      set_io_pin_constraint -pin_names $names -region $region:* -group -order
    } else {
      set_io_pin_constraint -pin_names $names -region $region:*
    }
  }
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks
