# Functional patch of a routed, filled level from a cone file of scripts/eco_cones.py

source $::env(FLOW_DIR)/load_corners.tcl
source $::env(FLOW_DIR)/stage_report.tcl

set block [ord::get_db_block]
set db [ord::get_db]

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
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc signal_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# A port buffer is a small cell on a port's net
proc port_buffer {net} {
  if {[llength [$net getBTerms]] == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE" && [llength [$inst getITerms]] <= 4} {
      return $inst
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [signal_pins $inst] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Cells that the sweep may take: plain logic off the clock and the ports
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE" || [is_fill $inst]} {
    return 0
  }
  foreach iterm [signal_pins $inst] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
      return 0
    }
    if {[$iterm isOutputSignal] && [net_loads $net] > 0} {
      return 0
    }
  }
  return 1
}

# Registers by their name without the synthesis suffix
# The database keeps the brackets of a name escaped.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    set name [lindex [split [string map {"\\\[" "\[" "\\\]" "\]"} [$inst getName]] "\$"] 0]
    if {[dict exists $registers $name]} {
      error "Two registers named $name"
    }
    dict set registers $name $inst
  }
}

proc layout_register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "No register $name in the layout"
  }
  return [dict get $registers $name]
}

# Cone file
set cones [dict create leaf {} cell {} pin {} root {}]
set stream [open $::env(ECO_CONES)]
while {[gets $stream line] >= 0} {
  set fields [split $line "\t"]
  set kind [lindex $fields 0]
  if {![dict exists $cones $kind]} {
    error "Unread line in $::env(ECO_CONES): $line"
  }
  dict lappend cones $kind [lrange $fields 1 end]
}
close $stream
if {[llength [dict get $cones root]] == 0 || [llength [dict get $cones cell]] == 0} {
  error "$::env(ECO_CONES) holds no cone"
}

# Fill out
set fill_before 0
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    incr fill_before
    odb::dbInst_destroy $inst
  }
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [$inst getPlacementStatus]
}
set pins_before [net_pins $block]

# A saved database keeps its routes as guides, which take no incremental
# update, so the global route is made again first.
global_route -allow_congestion
global_route -start_incremental

# Leaf nets of the layout
# The layout's flops are scan flops with the same output pins as the
# synthesis' flops, so a leaf keeps its polarity. An input port is read
# behind its port buffer.
set nets [dict create]
foreach leaf [dict get $cones leaf] {
  lassign $leaf name kind owner pin
  switch $kind {
    reg {
      set iterm [[layout_register $owner] findITerm $pin]
    }
    macro {
      set inst [$block findInst $owner]
      if {$inst eq "NULL"} {
        error "No macro $owner in the layout"
      }
      set iterm [$inst findITerm $pin]
    }
    port {
      set bterm [$block findBTerm $owner]
      if {$bterm eq "NULL"} {
        set bterm [$block findBTerm [string map {"\[" "\\\[" "\]" "\\\]"} $owner]]
      }
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "No port $owner in the layout"
      }
      set net [$bterm getNet]
      set buffer [port_buffer $net]
      if {$buffer ne ""} {
        set net [output_net $buffer]
      }
      dict set nets $name $net
      continue
    }
    default {
      error "Unknown leaf kind $kind"
    }
  }
  if {$iterm eq "NULL"} {
    error "The layout's $owner has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  dict set nets $name $net
}

# New cells and their nets
set added {}
foreach cell [dict get $cones cell] {
  lassign $cell name master_name source
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
    error "Cell $name of $master_name cannot be made"
  }
  lappend added [odb::dbInst_create $block $master $name]
}
foreach pin [dict get $cones pin] {
  lassign $pin cell_name pin_name net_name
  if {![dict exists $nets $net_name]} {
    dict set nets $net_name [odb::dbNet_create $block $net_name]
  }
  set iterm [[$block findInst $cell_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "Cell $cell_name has no pin $pin_name"
  }
  $iterm connect [dict get $nets $net_name]
}

# Roots: the changed registers' D inputs, or an output port's buffer
set released {}
foreach root [dict get $cones root] {
  lassign $root net_name kind owner pin
  switch $kind {
    reg {
      set iterm [[layout_register $owner] findITerm $pin]
    }
    out {
      set net [[$block findBTerm $owner] getNet]
      set buffer [port_buffer $net]
      if {$buffer eq ""} {
        error "Output $owner has no port buffer"
      }
      set iterm ""
      foreach candidate [signal_pins $buffer] {
        if {[$candidate isInputSignal]} {
          set iterm $candidate
        }
      }
    }
    default {
      error "Unknown root kind $kind"
    }
  }
  if {$iterm eq "" || $iterm eq "NULL"} {
    error "Root $owner/$pin not found in the layout"
  }
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $nets $net_name]
  if {$old ne "NULL"} {
    lappend released [$old getName]
  }
}

# Sweep the logic left without loads
set removed {}
while {[llength $released] > 0} {
  set net [$block findNet [lindex $released 0]]
  set released [lrange $released 1 end]
  if {$net eq "NULL" || [net_loads $net] > 0} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![sweepable $driver]} {
    continue
  }
  set inputs {}
  foreach iterm [signal_pins $driver] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  set outputs {}
  foreach iterm [signal_pins $driver] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  lappend removed [list [$driver getName] [[$driver getMaster] getName]]
  odb::dbInst_destroy $driver
  foreach output $outputs {
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  lappend released {*}$inputs
}
puts "Patch: [llength $added] cells added, [llength $removed] removed"

# First places of the new cells
# Each new cell starts at the middle of the cells that it joins, found by
# repeated averaging, since many join only other new cells. On a net of the
# start layout only the driver counts, as a register output can reach far.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set places [dict create]
set neighbours [dict create]
foreach inst $added {
  set others {}
  foreach iterm [signal_pins $inst] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      if {![dict exists $pins_before [$net getName]] || [$other isOutputSignal]} {
        lappend others [$other getInst]
      }
    }
  }
  dict set neighbours [$inst getName] [lsort -unique $others]
}
set core [$block getCoreArea]
set new_names [dict create]
foreach inst $added {
  dict set places [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  dict set new_names [$inst getName] 1
}
for {set round 0} {$round < 50} {incr round} {
  foreach inst $added {
    set x 0.0
    set y 0.0
    set count 0
    foreach other [dict get $neighbours [$inst getName]] {
      set other_name [$other getName]
      if {[dict exists $new_names $other_name]} {
        lassign [dict get $places $other_name] other_x other_y
      } else {
        lassign [center $other] other_x other_y
      }
      set x [expr {$x + $other_x}]
      set y [expr {$y + $other_y}]
      incr count
    }
    if {$count > 0} {
      dict set places [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
foreach inst $added {
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells only, every start cell locked
set status [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
check_placement -verbose

# Nets whose pins changed lose their wires
set pins_after [net_pins $block]
set rerouted {}
dict for {name names} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names} {
    lappend rerouted $name
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
set gone 0
dict for {name names} $pins_before {
  if {![dict exists $pins_after $name]} {
    incr gone
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_patch.rpt
route_overflow $::env(REPORT_DIR)/congestion_patch.rpt

# Detailed route
# The router can stop on a pin without access point on a net that
# the patch did not touch. That net's wire is then taken off as well and the
# route run again, up to three times.
set route_options [list -output_drc $::env(REPORT_DIR)/patch_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1]
set attempt 0
while {[catch {detailed_route {*}$route_options} message]} {
  incr attempt
  if {![string match *1231* $message] || $attempt > 3} {
    error $message
  }
  set found 0
  foreach {match inst_name pin_name} [regexp -all -inline {([^\s/]+)/([^\s/.,:]+)} $message] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend rerouted [$net getName]
      incr found
    }
  }
  if {$found == 0} {
    error "No net found in the router's message: $message"
  }
  puts "Patch route stopped on a pin without access point, routing $found more nets"
}

# Fill back, then check the routing again
filler_placement $filler_masters
global_connect
check_placement -verbose
set fill_after 0
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    incr fill_after
  }
}
drt::check_drc -output_file $::env(REPORT_DIR)/patch_drc.rpt
route_violations $::env(REPORT_DIR)/patch_drc.rpt

read_extracted $::env(STAGE_OUT).spef
read_tree_constraints
report_stage detail_route

# Changes, appended to the stage report
set report [open $::env(REPORT_DIR)/$::env(STAGE_NAME).rpt a]
set lines [list \
  [format "patch cells added %d  removed %d  nets rerouted %d  nets removed %d" \
    [llength $added] [llength $removed] [llength [lsort -unique $rerouted]] $gone] \
  [format "patch fill removed %d  placed %d" $fill_before $fill_after]]
foreach line $lines {
  puts $line
  puts $report $line
}
foreach cell [lsort -index 0 $removed] {
  puts $report "patch removed [join $cell { }]"
}
close $report
