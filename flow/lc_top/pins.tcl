# Top pins: bus across the north slices, ports over their slices

source $::env(FLOW_DIR)/$::env(LEVEL)/slice_array.tcl
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set slice_width [expr {double([$slice getWidth]) / $dbu}]
set slice_height [expr {double([$slice getHeight]) / $dbu}]
set port_names [lmap bterm [$block getBTerms] {$bterm getName}]

# Bus pins, bit 0 lowest, centred on the north row of slices
set bus_span [expr {$bus_width * $bus_pin_pitch}]
set bus_bottom [expr {double($row_y(1)) / $dbu + ($slice_height - $bus_span) / 2}]
for {set bit 0} {$bit < $bus_width} {incr bit} {
  set y [expr {$bus_bottom + $bit * $bus_pin_pitch}]
  place_pin -pin_name "nbr_in\[$bit\]" -layer $bus_pin_layer -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name "nbr_out\[$bit\]" -layer $bus_pin_layer -location [list $die_right $y] -force_to_die_boundary
}

# Link sums enter over their slice's column, impaired samples leave under it
foreach {name place} $slice_places {
  lassign $place column row
  set number [string index $name end]
  set left [expr {double($column_x($column)) / $dbu}]
  set right [expr {$left + $slice_width}]
  foreach pattern [list lnk${number}_valid lnk${number}_ant* lnk${number}_tag* lnk${number}_i* lnk${number}_q*] {
    set names [lsort -dictionary [lsearch -all -inline -glob $port_names $pattern]]
    set_io_pin_constraint -pin_names $names -region top:$left-$right -group -order
  }
  foreach pattern [list imp${number}_valid imp${number}_ant* imp${number}_i* imp${number}_q*] {
    set names [lsort -dictionary [lsearch -all -inline -glob $port_names $pattern]]
    set_io_pin_constraint -pin_names $names -region bottom:$left-$right -group -order
  }
}

# Register port, resets, straps and scan over the logic column
set column_right [expr {double($column_x(0)) / $dbu}]
foreach pattern $pins_column {
  set names [lsort -dictionary [lsearch -all -inline -glob $port_names $pattern]]
  set_io_pin_constraint -pin_names $names -region top:0-$column_right -group -order
}
foreach pattern $pins_west {
  set_io_pin_constraint -pin_names [lsearch -all -inline -glob $port_names $pattern] -region left:*
}

# Core clock, scan enable and straps above the channel cross
set channel_middle [expr {(double($column_x(0)) / $dbu + $slice_width + double($column_x(1)) / $dbu) / 2}]
set die_top [expr {double([$die yMax]) / $dbu}]
place_pin -pin_name $clock_pin -layer $pin_layer_vertical -location [list $channel_middle $die_top] -force_to_die_boundary
set cross_left [expr {$channel_middle - $cross_pin_span / 2}]
set cross_right [expr {$channel_middle + $cross_pin_span / 2}]
foreach pattern $pins_cross {
  set_io_pin_constraint -pin_names [lsearch -all -inline -glob $port_names $pattern] -region top:$cross_left-$cross_right
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks
