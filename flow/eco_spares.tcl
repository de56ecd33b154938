# Metal-only patch of a routed, filled level: spare cells take the new logic

set block [ord::get_db_block]

proc pins_of {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

proc find_iterm {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "No cell $inst_name in the layout"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "Cell $inst_name has no pin $pin_name"
  }
  return $iterm
}

proc output_iterm {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "No cell $inst_name in the layout"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "Cell $inst_name has no output"
}

# Cells and places before the patch
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Spare cells, tie cells and their nets are under dont_touch, which bars any
# pin move. The marks come off for the patch and go back after it.
set kept_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept_cells [$inst getName]
    $inst setDoNotTouch 0
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend kept_nets [$net getName]
    $net setDoNotTouch 0
  }
}

# Connections of the patch
set edits {}
set stream [open $::env(ECO_EDITS)]
while {[gets $stream line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] ni {pin tie}} {
    error "Unread line in $::env(ECO_EDITS): $line"
  }
  lappend edits $fields
}
close $stream

# Every net is looked up before any pin moves, so that d: names the net that
# a register's D pin had in the base.
set touched [dict create]
set created {}
set revision_nets [dict create]
set resolved {}
foreach edit $edits {
  if {[lindex $edit 0] ne "pin"} {
    continue
  }
  lassign $edit - inst_name pin_name kind value
  set iterm [find_iterm $inst_name $pin_name]
  switch $kind {
    qn - d {
      set net [[find_iterm $value [string toupper $kind]] getNet]
      if {$net eq "NULL"} {
        error "$value/[string toupper $kind] has no net"
      }
    }
    net {
      set net [$block findNet $value]
      if {$net eq "NULL"} {
        error "No net $value in the layout"
      }
    }
    new {
      set net [$block findNet $value]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $value]
        $net setSigType SIGNAL
        lappend created $value
      } elseif {$value ni $created} {
        error "New net $value is already in the layout"
      }
    }
    high {
      # The cluster's tie-high cell may drive no net yet
      set net_name spare_${value}_high
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        lappend created $net_name
      }
      set tie [output_iterm spare_${value}_tiehi]
      if {[$tie getNet] eq "NULL"} {
        dict set touched $net_name [pins_of $net]
        $tie connect $net
      } elseif {[[$tie getNet] getName] ne $net_name} {
        error "spare_${value}_tiehi drives [[$tie getNet] getName], not $net_name"
      }
    }
    default {
      error "Unknown source $kind in $::env(ECO_EDITS)"
    }
  }
  lappend resolved [list $iterm $net]
}

# Pins move
foreach pair $resolved {
  lassign $pair iterm net
  foreach other [list [$iterm getNet] $net] {
    if {$other ne "NULL" && ![dict exists $touched [$other getName]]} {
      dict set touched [$other getName] [pins_of $other]
    }
  }
  $iterm disconnect
  $iterm connect $net
}

# Identifier bits: the loads of the old tie cell move to the new one. The
# old tie cell keeps its net, without loads, because sign-off counts a cell
# with no connection at all as removed.
foreach edit $edits {
  if {[lindex $edit 0] ne "tie"} {
    continue
  }
  lassign $edit - old_name new_name net_name
  set old_output [output_iterm $old_name]
  set new_output [output_iterm $new_name]
  set old_net [$old_output getNet]
  if {$old_net eq "NULL"} {
    error "Tie cell $old_name drives no net"
  }

  # The base gives each twin a net of its own, so that the twin counts as a
  # cell of the base that the patch only rewires
  set net [$new_output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    lappend created $net_name
    dict set touched $net_name {}
    $new_output connect $net
  } else {
    dict set touched [$net getName] [pins_of $net]
  }
  dict set revision_nets $net_name [$net getName]
  dict set touched [$old_net getName] [pins_of $old_net]
  foreach iterm [$old_net getITerms] {
    if {$iterm ne $old_output} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  if {[llength [$old_net getBTerms]] > 0} {
    error "Tie net [$old_net getName] reaches a port"
  }
}

# No spare that the patch uses keeps an input on its cluster's tie-low net
foreach pair $resolved {
  set inst [[lindex $pair 0] getInst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_*_low [$net getName]]} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is still on [$net getName]"
    }
  }
}

# Cells and places after the patch
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    error "The patch added cell $name"
  }
  if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "The patch moved or resized cell $name"
  }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
  error "The patch removed cells"
}

# The new revision net is kept as the old one was
foreach edit $edits {
  if {[lindex $edit 0] eq "tie"} {
    lappend kept_nets [dict get $revision_nets [lindex $edit 3]]
  }
}

# Marks back, and written out for the layout that is read back from DEF,
# which holds neither them nor the locked placement of the spares
set stream [open $::env(ECO_KEPT) w]
foreach name $kept_cells {
  set inst [$block findInst $name]
  $inst setDoNotTouch 1
  puts $stream "cell\t$name"
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {LOCKED FIRM}} {
    puts $stream "status\t[$inst getName]\t[$inst getPlacementStatus]"
  }
}
foreach name $kept_nets {
  [$block findNet $name] setDoNotTouch 1
  puts $stream "net\t$name"
}
close $stream

# Changed nets, by how they are routed
# A new net, or one that lost a pin, is routed whole. A net that only gained
# pins keeps its wiring and gets a branch to each new pin, since its wiring
# may reach layers that the patch must leave as they are.
# A net whose wiring lies on the patch's layers alone is routed whole too,
# which leaves the router free to rebuild it where the new pins join.
set top_level [[[[ord::get_db] getTech] findLayer $::env(ECO_TOP_LAYER)] getRoutingLevel]

proc layer_level {layer} {
  if {[$layer getType] eq "ROUTING"} {
    return [$layer getRoutingLevel]
  }
  return [[$layer getUpperLayer] getRoutingLevel]
}

proc wire_above {net level} {
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        if {[layer_level [$box getTechLayer]] > $level} {
          return 1
        }
      }
    } elseif {[layer_level [$shape getTechLayer]] > $level} {
      return 1
    }
  }
  return 0
}

set whole 0
set branch 0
set report [open $::env(ECO_NETS) w]
dict for {name before} $touched {
  set net [$block findNet $name]
  set after [pins_of $net]
  if {$after eq $before} {
    continue
  }
  set lost 0
  foreach pin $before {
    if {$pin ni $after} {
      set lost 1
    }
  }
  if {$name in $created || $lost || [$net getWire] eq "NULL" || ![wire_above $net $top_level]} {
    puts $report "$name\twhole"
    incr whole
  } else {
    set gained {}
    foreach pin $after {
      if {$pin ni $before} {
        lappend gained $pin
      }
    }
    puts $report "$name\tbranch\t[join $gained \t]"
    incr branch
  }
}
close $report
puts "Spare patch: [llength $resolved] pins moved, [llength $created] nets made;\
  $whole nets to route whole, $branch to branch"
