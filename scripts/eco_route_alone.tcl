# Route the nets of a metal-only patch alone, every other net held as it is

source $::env(FLOW_DIR)/stage_report.tcl

foreach lef [concat $tech(lefs) $tech(macro_lefs) $block_lefs] {
  read_lef $lef
}
# The scratch session reads the DEF, since held wires are rewritten as
# special wires here and never saved.
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set tech_db [[ord::get_db] getTech]
set top_layer [$tech_db findLayer $::env(ECO_TOP_LAYER)]
set top_level [$top_layer getRoutingLevel]

# Changed nets
set whole {}
set branch {}
set stream [open $::env(ECO_NETS)]
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] name kind
  switch $kind {
    whole {
      lappend whole $name
    }
    branch {
      lappend branch $name
    }
    default {
      error "Unread line in $::env(ECO_NETS): $line"
    }
  }
}
close $stream
set changed [concat $whole $branch]
if {[llength $changed] == 0} {
  error "$::env(ECO_NETS) lists no net to route"
}
foreach name $changed {
  if {[$block findNet $name] eq "NULL"} {
    error "No net $name in $::env(ECO_DEF)"
  }
}

# Shapes of a net's wire: {layer xMin yMin xMax yMax} for metal, and
# {via NAME x y} for each via, whose metal is listed as well. With patches
# set, only the metal patches that the router adds for minimum area.
proc wire_shapes {net {patches 0}} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {$patches} {
      if {[$iterator isPatch]} {
        set box [$shape getBox]
        lappend shapes [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      continue
    }
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      lappend shapes [list via [$via getName] $x $y]
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
          lappend shapes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
      }
    } else {
      set box [$shape getBox]
      lappend shapes [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

# Layers that a shape lies on, metal and cut
proc shape_layers {shape} {
  if {[lindex $shape 0] ne "via"} {
    return [list [lindex $shape 0]]
  }
  set tech_db [[ord::get_db] getTech]
  set via [$tech_db findVia [lindex $shape 1]]
  if {$via eq "NULL"} {
    set via [[ord::get_db_block] findVia [lindex $shape 1]]
  }
  set layers {}
  foreach box [$via getBoxes] {
    lappend layers [[$box getTechLayer] getName]
  }
  return [lsort -unique $layers]
}

# A shape lies at or under the patch's top layer
proc within_top {shape} {
  global tech_db top_level
  foreach name [shape_layers $shape] {
    set layer [$tech_db findLayer $name]
    if {[$layer getType] eq "ROUTING"} {
      set level [$layer getRoutingLevel]
    } else {
      set level [[$layer getUpperLayer] getRoutingLevel]
    }
    if {$level > $top_level} {
      return 0
    }
  }
  return 1
}

# Parts of a rectangle that a list of rectangles leaves uncovered
proc uncovered {rect others} {
  set left [list $rect]
  foreach other $others {
    lassign $other ox1 oy1 ox2 oy2
    set next {}
    foreach piece $left {
      lassign $piece x1 y1 x2 y2
      if {$ox1 >= $x2 || $ox2 <= $x1 || $oy1 >= $y2 || $oy2 <= $y1} {
        lappend next $piece
        continue
      }
      if {$y1 < $oy1} {
        lappend next [list $x1 $y1 $x2 $oy1]
      }
      if {$oy2 < $y2} {
        lappend next [list $x1 $oy2 $x2 $y2]
      }
      set low [expr {max($y1, $oy1)}]
      set high [expr {min($y2, $oy2)}]
      if {$x1 < $ox1} {
        lappend next [list $x1 $low $ox1 $high]
      }
      if {$ox2 < $x2} {
        lappend next [list $ox2 $low $x2 $high]
      }
    }
    set left $next
  }
  return $left
}

# Shapes of the first list that the second does not hold: a via must stand
# in the same place, metal must be covered by the second list's metal
proc missing_shapes {shapes others} {
  set vias [dict create]
  set metal [dict create]
  foreach shape $others {
    if {[lindex $shape 0] eq "via"} {
      dict set vias $shape 1
    } else {
      dict lappend metal [lindex $shape 0] [lrange $shape 1 end]
    }
  }
  set missing {}
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      if {![dict exists $vias $shape]} {
        lappend missing $shape
      }
    } else {
      set layer [lindex $shape 0]
      set others_here [expr {[dict exists $metal $layer] ? [dict get $metal $layer] : {}}]
      if {[llength [uncovered [lrange $shape 1 end] $others_here]] > 0} {
        lappend missing $shape
      }
    }
  }
  return $missing
}

# Nets routed whole lose their wires, which must lie at or under the top layer
set old_shapes [dict create]
set old_patches [dict create]
foreach name $changed {
  set net [$block findNet $name]
  dict set old_shapes $name [wire_shapes $net]
  dict set old_patches $name [wire_shapes $net 1]
  if {$name in $whole} {
    foreach shape [dict get $old_shapes $name] {
      if {![within_top $shape]} {
        error "Net $name has wiring on [join [shape_layers $shape] /] above $::env(ECO_TOP_LAYER), which the patch may not remove"
      }
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Every other net is held as special wiring, which the router neither moves
# nor routes. Its shapes are those of its wire, widths and extensions as
# drawn. A net under a non-default rule (the clock tree) stays a routed net,
# because special wiring loses the rule's wider spacing, which the new wires
# must keep from it. Its wiring is checked after the route.
set held 0
set ruled [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} {
    continue
  }
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    dict set ruled [$net getName] [wire_shapes $net]
    incr held
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "Route alone: [llength $whole] nets routed whole, [llength $branch] with a branch, $held held,\
  [dict size $ruled] of them under a non-default rule"

# Route
# The router routes anew any net with wire above its top layer, so its top
# stays the level's own, and the patch's nets are held to the patch's layers
# by their own setting. Both are checked on the result below.
set_routing_layers -signal $min_routing_layer-$::env(ECO_TOP_LAYER) -clock $min_clock_layer-$max_clock_layer
set_net_routing -layers $min_routing_layer-$::env(ECO_TOP_LAYER) [get_nets $changed]
set congestion $::env(REPORT_DIR)/eco_route_congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion
if {[file exists $congestion] && [count_violations $congestion] > 0} {
  error "Global route of the patch left [count_violations $congestion] crowded places, listed in $congestion"
}
set cells [llength [$block getInsts]]
set drc_report $::env(REPORT_DIR)/eco_route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
if {[llength [$block getInsts]] != $cells} {
  error "The route of the patch added cells"
}
set violations [count_violations $drc_report]
if {$violations > 0} {
  error "The route of the patch left $violations violations, listed in $drc_report"
}

# Result of each changed net
set faults 0
set figures [dict create]
set report [open $::env(REPORT_DIR)/eco_route_nets.rpt w]
foreach name $changed {
  set net [$block findNet $name]
  set new_shapes [wire_shapes $net]
  set old [dict get $old_shapes $name]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [llength $new_shapes] == 0} {
    puts $report "$name\tFAIL not routed"
    incr faults
    continue
  }
  set added [missing_shapes $new_shapes $old]
  set taken [missing_shapes $old $new_shapes]
  foreach shape $added {
    if {![within_top $shape]} {
      puts $report "$name\tFAIL new wiring on [join [shape_layers $shape] /]"
      incr faults
    }
  }
  # A net that gains a branch keeps its wiring above the patch's layers. On
  # them the router may rebuild it where the branch joins, and a minimum-area
  # patch may go where the branch's metal takes its place.
  set patches_dropped 0
  if {$name in $branch} {
    foreach shape $taken {
      if {![within_top $shape]} {
        puts $report "$name\tFAIL its wiring lost [join $shape { }]"
        incr faults
      } elseif {$shape in [dict get $old_patches $name]} {
        incr patches_dropped
      }
    }
  }
  foreach shape $added {
    foreach layer [shape_layers $shape] {
      dict incr figures "$layer added"
    }
  }
  foreach shape $taken {
    foreach layer [shape_layers $shape] {
      dict incr figures "$layer removed"
    }
  }
  puts $report [format "%s\t%s\tpins %d\tshapes %d added %d removed %d patches dropped %d" $name \
    [expr {$name in $branch ? "branch" : "whole"}] $pins [llength $new_shapes] [llength $added] [llength $taken] \
    $patches_dropped]
}
dict for {name shapes} $ruled {
  set now [wire_shapes [$block findNet $name]]
  if {[llength [missing_shapes $shapes $now]] > 0 || [llength [missing_shapes $now $shapes]] > 0} {
    puts $report "$name\tFAIL the route moved this net's wiring"
    incr faults
  }
}
dict for {key count} $figures {
  puts $report "layer $key $count"
}
close $report
if {$faults > 0} {
  error "$faults faults in the route of the patch, listed in $::env(REPORT_DIR)/eco_route_nets.rpt"
}

set opens [check_wiring -verbose]
if {$opens > 0} {
  error "The patch's nets have $opens wiring faults"
}
write_def $::env(ECO_ROUTED)
