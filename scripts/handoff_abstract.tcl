# Abstract view of a level for the hand-off

# The signal layers are covered whole, as for the slice. Above them the
# level holds only its supply mesh, so a cover there would shut the chip's
# own mesh out of the whole area. Those layers keep the mesh's own shapes
# as obstructions instead, less the supply pins.
set target $::env(TARGET)
set mesh_layers $::env(MESH_LAYERS)
write_abstract_lef -bloat_occupied_layers $target.full

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Mesh shapes that are not pins
set pin_boxes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set mesh {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ni $mesh_layers} {
        continue
      }
      set shape [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$shape ni $pin_boxes} {
        dict lappend mesh $layer [lrange $shape 1 end]
      }
    }
  }
}

# The written view, with the covers of the mesh layers replaced
set input [open $target.full]
set lines [split [read $input] \n]
close $input
set output [open $target w]
set section ""
set skipping 0
foreach line $lines {
  if {[regexp {^  OBS\s*$} $line]} {
    set section obs
  } elseif {$section eq "obs" && [regexp {^  END\s*$} $line]} {
    foreach layer $mesh_layers {
      if {![dict exists $mesh $layer]} {
        continue
      }
      puts $output "    LAYER $layer ;"
      foreach box [dict get $mesh $layer] {
        puts $output [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $box {expr {$value / $units}}]]
      }
    }
    set section ""
    set skipping 0
  }
  if {$section eq "obs" && [regexp {^    LAYER (\S+) ;} $line -> layer]} {
    set skipping [expr {$layer in $mesh_layers}]
  }
  if {!$skipping} {
    puts $output $line
  }
}
close $output
file delete $target.full
puts "abstract of [$block getName]: [dict size $mesh] mesh layers kept as shapes"
