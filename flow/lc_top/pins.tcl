# Top pins: bus across the north slices, ports over their slices

source $::env(FLOW_DIR)/$::env(LEVEL)/slice_array.tcl
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set slice_width [expr {double([$slice getWidth]) / $dbu}]
set slice_height [expr {double([$slice getHeight]) / $dbu}]
set port_names [lmap bterm [$block getBTerms] {$bterm getName}]

# Bus pins, bit 0 lowest, centred on the north row of slices
# A pin position that faces one of the grid's straps on the bus layer is
# skipped, so that every bit has a free track into the core. The straps'
# centres follow from the grid's settings. The clearance allows half a track
# more, since a pin moves to the nearest track.
set bus_layer [[ord::get_db_tech] findLayer $bus_pin_layer]
set strap_clearance [expr {$bridge_width($bus_pin_layer) / 2 + \
  double([$bus_layer getSpacing] + [$bus_layer getWidth] / 2 + [$bus_layer getPitch] / 2) / $dbu}]

proc bus_positions {bottom} {
  global bus_width bus_pin_pitch pair_pitch pair_half pair_centre strap_clearance
  set positions {}
  set y $bottom
  while {[llength $positions] < $bus_width} {
    set distance 1e9
    foreach centre [list [expr {$pair_centre - $pair_half}] [expr {$pair_centre + $pair_half}]] {
      set phase [expr {fmod(fmod($y - $centre, $pair_pitch) + $pair_pitch, $pair_pitch)}]
      set distance [expr {min($distance, $phase, $pair_pitch - $phase)}]
    }
    if {$distance >= $strap_clearance} {
      lappend positions $y
    }
    set y [expr {$y + $bus_pin_pitch}]
  }
  return $positions
}

set row_bottom [expr {double($row_y(1)) / $dbu}]
set positions [bus_positions [expr {$row_bottom + ($slice_height - $bus_width * $bus_pin_pitch) / 2}]]
set bus_span [expr {[lindex $positions end] - [lindex $positions 0]}]
set positions [bus_positions [expr {$row_bottom + ($slice_height - $bus_span) / 2}]]
for {set bit 0} {$bit < $bus_width} {incr bit} {
  set y [lindex $positions $bit]
  place_pin -pin_name "nbr_in\[$bit\]" -layer $bus_pin_layer -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name "nbr_out\[$bit\]" -layer $bus_pin_layer -location [list $die_right $y] -force_to_die_boundary
}
puts [format "Bus pins: %d bits from %.3f to %.3f um" $bus_width [lindex $positions 0] [lindex $positions end]]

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

# Pins of a speed grade
# A grade other than release 1.3's puts every signal pin where release 1.3
# has it, so that one slot of the chip floorplan takes either grade.
if {[info exists fixed_pins]} {
  set table [open $fixed_pins]
  set rows [lsearch -all -inline -not -regexp [split [read $table] \n] {^(#|pin,|$)}]
  close $table
  set placed {}
  foreach row $rows {
    lassign [split $row ,] name direction edge layer order x y
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    lappend placed $name
  }
  set signal_pins {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
      lappend signal_pins [$bterm getName]
    }
  }
  if {[lsort $placed] ne [lsort $signal_pins]} {
    error "$fixed_pins does not hold exactly the signal pins of $::env(LEVEL)"
  }
  puts "Pins: [llength $placed] placed from $fixed_pins"
}
