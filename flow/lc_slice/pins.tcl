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
