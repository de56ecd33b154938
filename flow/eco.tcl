# Last repair of the filled, routed layout, by sizing and buffers only

source $::env(FLOW_DIR)/load_corners.tcl
source $::env(FLOW_DIR)/stage_report.tcl

# Extracted parasitics of the input
set input_spef [file rootname $::env(STAGE_IN)].spef
if {[file exists $input_spef]} {
  foreach corner $timing_corners {
    read_spef -corner $corner $input_spef
  }
} else {
  read_extracted $::env(STAGE_OUT).spef
}
read_tree_constraints

# Worst slack of each side and corner, and the electrical limits broken
proc eco_figures {} {
  global timing_corners setup_corner
  set figures [dict create]
  dict set figures "setup $setup_corner" [lindex [corner_slack max $setup_corner] 0]
  foreach corner $timing_corners {
    dict set figures "hold $corner" [lindex [corner_slack min $corner] 0]
  }
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures cap [sta::max_capacitance_violation_count]
  dict set figures fanout [sta::max_fanout_violation_count]
  return $figures
}

proc format_figures {figures} {
  set words {}
  dict for {name value} $figures {
    if {[string match "setup *" $name] || [string match "hold *" $name]} {
      lappend words [format "%s %.1f ps" $name $value]
    } else {
      lappend words "$name $value"
    }
  }
  return [join $words "  "]
}

proc is_fill {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  return [expr {[$master getType] eq "CORE_SPACER" || [string match DECAP* $name] || [string match FILLER* $name]}]
}

# Pins of each signal net, to find the nets whose connections change
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set before [eco_figures]
set repair_setup [expr {[dict get $before "setup $setup_corner"] < $setup_margin(eco)}]
set repair_hold 0
foreach corner $timing_corners {
  if {[dict get $before "hold $corner"] < $hold_margin(eco)} {
    set repair_hold 1
  }
}
set broken [expr {[dict get $before slew] + [dict get $before cap] + [dict get $before fanout]}]

set block [ord::get_db_block]
set added {}
set removed {}
set resized {}
set moved_back 0
set rerouted {}
set fill_before 0
set fill_after 0
set after $before

# With every figure met the layout is left exactly as it came.
if {$repair_setup || $repair_hold || $broken > 0} {

  # Fill out
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
      incr fill_before
      odb::dbInst_destroy $inst
    }
  }

  # Cells, places and connections before repair
  set masters [dict create]
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
  }
  set pins_before [net_pins $block]

  # Port buffers
  # Where the level keeps its port buffers, each must keep its size and place,
  # and its port's net its cells. The dont_touch mark from placement stops
  # sizing, but not the repair's cell moves (put back below) nor a hold buffer
  # between port and port buffer, so the port nets are marked too while the
  # repair runs.
  set port_buffers [dict create]
  set port_nets {}
  if {$keep_port_buffers} {
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] eq "CORE" && [llength [$inst getITerms]] <= 4} {
          dict set port_buffers [$inst getName] \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$net getName]]
        }
      }
      if {![$net isDoNotTouch]} {
        lappend port_nets [$net getName]
      }
    }
    if {[dict size $port_buffers]} {
      set_dont_touch [get_cells [dict keys $port_buffers]]
    }
    if {[llength $port_nets]} {
      set_dont_touch [get_nets $port_nets]
    }
  }

  # A saved database keeps its routes as guides, which take no incremental
  # update, so the global route is made again first.
  set congestion $::env(REPORT_DIR)/congestion_eco.rpt
  file delete $congestion
  global_route -allow_congestion
  global_route -start_incremental

  # Repair
  if {$broken > 0} {
    repair_design -max_wire_length $max_wire_length
  }
  if {$repair_setup} {
    repair_timing -setup -setup_margin $setup_margin(eco) \
      -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  }
  # Hold repair takes only the endpoints under its target, because by default
  # it also pads endpoints that meet it narrowly, and at the top, where
  # hundreds of bus and SRAM data inputs sit a few ps over it, that gave 1,069
  # buffers for 2 failing endpoints. The target lies 1 ps over the margin and
  # the repaired endpoints are aimed 1 ps past it, because the reroute took up
  # to 0.75 ps off endpoints that were not repaired, and extraction up to
  # 1.4 ps off repaired ones, whose new nets the repair times without wires.
  set hold_guard 1.0
  if {$repair_hold} {
    repair_timing -hold -hold_margin [expr {$hold_margin(eco) + $hold_guard}] \
      -setup_margin $setup_margin(eco) {*}[hold_repair_options $hold_guard]
  }
  if {[llength $port_nets]} {
    unset_dont_touch [get_nets $port_nets]
  }

  # Cells that the repair added, resized or moved
  # A cell that the repair only moved goes back to where it was, so that no
  # wire but those of new and resized cells has to change.
  set kept [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      lappend added $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend resized $inst
    } else {
      if {[$inst getLocation] ne [dict get $places $name]} {
        $inst setLocation {*}[dict get $places $name]
        incr moved_back
      }
      dict set kept $name 1
    }
  }
  dict for {name master} $masters {
    if {![dict exists $kept $name] && [$block findInst $name] eq "NULL"} {
      lappend removed $name
    }
  }

  # Legalize the new and resized cells only
  set status [dict create]
  dict for {name flag} $kept {
    set inst [$block findInst $name]
    dict set status $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus $placement
  }
  check_placement -verbose

  # Nets to reroute: new, rewired, or on a cell that changed
  set pins_after [net_pins $block]

  # Port buffers as placement left them
  dict for {name kept_as} $port_buffers {
    lassign $kept_as master location orient net
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] \
        ne [list $master $location $orient]} {
      error "Port buffer $name was resized, moved or removed by the ECO"
    }
    if {[dict exists $pins_before $net] && (![dict exists $pins_after $net]
        || [dict get $pins_after $net] ne [dict get $pins_before $net])} {
      error "Port net $net was rewired by the ECO, so $name no longer stands beside its port"
    }
  }
  set touched [dict create]
  dict for {name names} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names} {
      dict set touched $name 1
    }
  }
  foreach inst [concat $added $resized] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $pins_after [$net getName]]} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted $name
  }

  global_route -end_incremental -congestion_report_file $congestion
  route_overflow $congestion

  # The router can stop on a pin without access point on a net
  # that the repair did not touch. It is then run once more with every
  # signal wire taken off and the guides kept.
  set route_options [list -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1]
  if {[catch {detailed_route {*}$route_options} message]} {
    if {![string match *1231* $message]} {
      error $message
    }
    puts "ECO route stopped on a pin without access point, routing every signal net again"
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route {*}$route_options
  }

  # Fill back, then check the routing again
  filler_placement $filler_masters
  global_connect
  check_placement -verbose
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
      incr fill_after
    }
  }
  drt::check_drc -output_file $::env(REPORT_DIR)/eco_drc.rpt
  route_violations $::env(REPORT_DIR)/eco_drc.rpt

  read_extracted $::env(STAGE_OUT).spef
  read_tree_constraints
  set after [eco_figures]
}

report_stage eco

# Changes, appended to the stage report
set lines {}
lappend lines [format "eco cells added %d  resized %d  removed %d  moved back %d  nets rerouted %d" \
  [llength $added] [llength $resized] [llength $removed] $moved_back [llength $rerouted]]
lappend lines [format "eco fill removed %d  placed %d" $fill_before $fill_after]
lappend lines "eco before  [format_figures $before]"
lappend lines "eco after   [format_figures $after]"
set changes [dict create]
foreach inst $added {
  dict incr changes [list added [[$inst getMaster] getName]]
}
foreach inst $resized {
  dict incr changes [list resized "[dict get $masters [$inst getName]] to [[$inst getMaster] getName]"]
}
dict for {change count} $changes {
  lappend lines "eco [lindex $change 0] $count [lindex $change 1]"
}
set report [open $::env(REPORT_DIR)/$::env(STAGE_NAME).rpt a]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
