# Spare cells, spare flops and revision tie twins, placed after global placement

source [file join $::env(FLOW_DIR) $::env(LEVEL) spare_plan.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Every cell that this stage places is locked, which the legalizer, the
# repairs and the ECO stage all leave where it is.
set spare_status LOCKED

# Row bands and their segments
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set band_base [tcl::mathfunc::min {*}[lmap row $rows {lindex [$row getOrigin] 1}]]
set segments [dict create]
foreach row $rows {
  lassign [$row getOrigin] x y
  set band [expr {($y - $band_base) / $row_height}]
  set end [expr {$x + [$row getSiteCount] * [$row getSpacing]}]
  dict lappend segments $band [list $x $end [$row getSpacing] [$row getOrient]]
}

proc band_range {y0 y1} {
  global band_base row_height
  return [list [expr {int(floor(double($y0 - $band_base) / $row_height))}] \
    [expr {int(floor(double($y1 - 1 - $band_base) / $row_height))}]]
}

proc occupy {table x0 y0 x1 y1} {
  upvar #0 $table bands
  lassign [band_range $y0 $y1] first last
  for {set band $first} {$band <= $last} {incr band} {
    dict lappend bands $band [list $x0 $x1]
  }
}

# Occupied spans of each band
# Macros with their halos, taps, blockages and every cell placed here are
# fixed. Cells of the global placement only mark where a spare would push
# the legalizer's cells aside.
set halo_x [expr {round($macro_row_halo_x * $dbu)}]
set halo_y [expr {round($macro_row_halo_y * $dbu)}]
set fixed [dict create]
set movable [dict create]
set widest 0
set level_cells 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    occupy fixed [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
    continue
  }
  if {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    incr level_cells
  }
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    occupy fixed [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  } else {
    occupy movable [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    set widest [expr {max($widest, [$box dx])}]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  occupy fixed [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
dict for {band spans} $movable {
  dict set movable $band [lsort -integer -index 0 $spans]
}

# Nearest run of sites of the given width to a point, within a radius. With
# free set, the run must also be clear of the global placement's cells.
proc find_slot {x y width radius free} {
  global segments fixed movable widest band_base row_height
  set best ""
  lassign [band_range [expr {round($y - $radius) - $row_height}] [expr {round($y + $radius) + $row_height}]] first last
  for {set band $first} {$band <= $last} {incr band} {
    if {![dict exists $segments $band]} {
      continue
    }
    set row_y [expr {$band_base + $band * $row_height}]
    set dy [expr {$row_y + $row_height / 2.0 - $y}]
    if {abs($dy) > $radius} {
      continue
    }
    set reach [expr {sqrt($radius * $radius - $dy * $dy)}]
    set low [expr {int(floor($x - $reach - $width / 2.0))}]
    set high [expr {int(ceil($x + $reach + $width / 2.0))}]

    set taken {}
    if {[dict exists $fixed $band]} {
      foreach span [dict get $fixed $band] {
        if {[lindex $span 1] > $low && [lindex $span 0] < $high} {
          lappend taken $span
        }
      }
    }
    if {$free && [dict exists $movable $band]} {
      set spans [dict get $movable $band]
      set index [expr {max(0, [lsearch -sorted -integer -index 0 -bisect $spans [expr {$low - $widest}]])}]
      for {} {$index < [llength $spans]} {incr index} {
        lassign [lindex $spans $index] a b
        if {$a >= $high} {
          break
        }
        if {$b > $low} {
          lappend taken [list $a $b]
        }
      }
    }
    set taken [lsort -integer -index 0 $taken]

    foreach segment [dict get $segments $band] {
      lassign $segment start end step orient
      set gap_start [expr {max($start, $low)}]
      set stop [expr {min($end, $high)}]
      set gaps {}
      foreach span $taken {
        lassign $span a b
        if {$b <= $gap_start} {
          continue
        }
        if {$a >= $stop} {
          break
        }
        if {$a > $gap_start} {
          lappend gaps [list $gap_start $a]
        }
        set gap_start [expr {max($gap_start, $b)}]
      }
      if {$gap_start < $stop} {
        lappend gaps [list $gap_start $stop]
      }
      foreach gap $gaps {
        lassign $gap a b
        set first_site [expr {$start + int(ceil(double($a - $start) / $step)) * $step}]
        set last_site [expr {$start + int(floor(double($b - $width - $start) / $step)) * $step}]
        if {$first_site > $last_site} {
          continue
        }
        set site [expr {$start + int(round(($x - $width / 2.0 - $start) / $step)) * $step}]
        set site [expr {min(max($site, $first_site), $last_site)}]
        set distance [expr {hypot($site + $width / 2.0 - $x, $dy)}]
        if {$distance <= $radius && ($best eq "" || $distance < [lindex $best 3])} {
          set best [list $site $row_y $orient $distance]
        }
      }
    }
  }
  return $best
}

# Cells side by side in one row, as near to a point as the rows allow. Each
# cell is {name master} for a new cell, or {"" "" inst} for one that exists.
proc place_row {cells x y radius} {
  global db block dbu spare_status
  set width 0
  set masters {}
  foreach cell $cells {
    lassign $cell name master_name inst
    set master [expr {$inst eq "" ? [$db findMaster $master_name] : [$inst getMaster]}]
    if {$master eq "NULL"} {
      error "Spares: no cell $master_name in the libraries"
    }
    lappend masters $master
    incr width [$master getWidth]
  }
  set slot [find_slot $x $y $width $radius 1]
  if {$slot eq ""} {
    set slot [find_slot $x $y $width $radius 0]
  }
  if {$slot eq ""} {
    error [format "Spares: no room for %s within %.1f um of (%.2f, %.2f)" [lindex $cells 0 0] \
      [expr {double($radius) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  lassign $slot site row_y orient
  set placed {}
  foreach cell $cells master $masters {
    lassign $cell name master_name inst
    if {$inst eq ""} {
      set inst [odb::dbInst_create $block $master $name]
    }
    $inst setOrient $orient
    $inst setLocation $site $row_y
    $inst setPlacementStatus $spare_status
    occupy fixed $site $row_y [expr {$site + [$master getWidth]}] [expr {$row_y + 1}]
    incr site [$master getWidth]
    lappend placed $inst
  }
  return $placed
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "Spares: [$inst getName] has no output"
}

proc input_count {master_name} {
  set count 0
  foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      incr count
    }
  }
  return $count
}

# Spares, kept cells and kept nets as the stage leaves them, for the report
set spare_cells {}
set kept_cells {}
set kept_nets {}
set clusters {}

# One cluster: a tie pair with every gate input on the tie-low net and
# every gate output open
proc build_cluster {id role group x y radius gates} {
  global block tech spare_cells kept_nets clusters dbu
  lassign [place_row [list [list spare_${id}_tielo $tech(tie_low)]] $x $y $radius] low_tie
  lassign [place_row [list [list spare_${id}_tiehi $tech(tie_high)]] $x $y $radius] high_tie
  set low [odb::dbNet_create $block spare_${id}_low]
  set high [odb::dbNet_create $block spare_${id}_high]
  [output_of $low_tie] connect $low
  [output_of $high_tie] connect $high
  lappend spare_cells [list $low_tie tielo $id -] [list $high_tie tiehi $id -]

  foreach {kind master count} $gates {
    for {set number 0} {$number < $count} {incr number} {
      set name [expr {$count > 1 ? "spare_${id}_${kind}_$number" : "spare_${id}_$kind"}]
      lassign [place_row [list [list $name $master]] $x $y $radius] gate
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      lappend spare_cells [list $gate $kind $id -]
    }
  }
  foreach net [list $low $high] {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
  lappend clusters [list $id $role $group [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Follows buffers, inverters and clock gates back to the clock port
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL" || [$next getNet] eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Trial legalization
# Global placement leaves some registers where no rows run (beside the SRAMs
# and in the channels), and legalization moves them by up to 11 um. The plan
# therefore takes each register where a legalization of the present
# placement puts it, and then every cell goes back to where global placement
# left it.
set saved {}
foreach inst [$block getInsts] {
  lappend saved [list $inst [$inst getOrient] [$inst getLocation] [$inst getPlacementStatus]]
}
detailed_placement
set legal [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set legal [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] {*}[$inst getLocation] [$inst getOrient]]
}
foreach item $saved {
  lassign $item inst orient location status
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
}

# Registers of the level's own logic
# Legalized centres, clock domain, ECO group and the register's name in the
# RTL. SRAMs and the slices' registers seen from the top are blocks and do
# not count.
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master findMTerm CLK] eq "NULL"} {
    continue
  }
  set clock [$inst findITerm CLK]
  set domain [expr {[$clock getNet] eq "NULL" ? "" : [clock_port [$clock getNet]]}]
  set register_name [lindex [split [string map {\\ ""} [$inst getName]] $] 0]
  set group -
  foreach {name pattern expected cells} $spare_reserve {
    if {[regexp $pattern $register_name]} {
      set group $name
    }
  }
  lassign [dict get $legal [$inst getName]] x y
  lappend registers [list $inst $x $y $domain $group $register_name]
}
set targets [lmap register $registers {lrange $register 1 2}]
puts "Spares: [llength $registers] registers, $level_cells cells"

# Candidate cluster points on a grid over the rows
set core [$block getCoreArea]
set pitch [expr {round($spare_grid_pitch * $dbu)}]
set candidates {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  set band [expr {($y - $band_base) / $row_height}]
  if {![dict exists $segments $band]} {
    continue
  }
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    foreach segment [dict get $segments $band] {
      if {$x >= [lindex $segment 0] && $x < [lindex $segment 1]} {
        lappend candidates [list $x $y]
        break
      }
    }
  }
}

# Targets within a radius of each candidate, found through square buckets
proc cover_lists {candidates targets radius} {
  set size [expr {max(1, $radius)}]
  array set buckets {}
  set index 0
  foreach target $targets {
    lassign $target x y
    lappend buckets([expr {$x / $size}],[expr {$y / $size}]) $index
    incr index
  }
  set limit [expr {double($radius) * $radius}]
  set lists {}
  foreach candidate $candidates {
    lassign $candidate x y
    set column [expr {$x / $size}]
    set row [expr {$y / $size}]
    set covered {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [expr {$column + $dx}],[expr {$row + $dy}]
        if {![info exists buckets($key)]} {
          continue
        }
        foreach index $buckets($key) {
          lassign [lindex $targets $index] target_x target_y
          if {double($target_x - $x) ** 2 + double($target_y - $y) ** 2 <= $limit} {
            lappend covered $index
          }
        }
      }
    }
    lappend lists $covered
  }
  return $lists
}

# Greedy cover: each pick is the candidate that covers the most targets not
# yet covered, the first one on a tie, until none is left or the limit
proc greedy_cover {lists covered_name limit} {
  upvar $covered_name covered
  array set owners {}
  set counts {}
  set index 0
  foreach list $lists {
    set count 0
    foreach target $list {
      lappend owners($target) $index
      if {![lindex $covered $target]} {
        incr count
      }
    }
    lappend counts $count
    incr index
  }
  set picks {}
  while {$limit < 0 || [llength $picks] < $limit} {
    set best -1
    set most 0
    set index 0
    foreach count $counts {
      if {$count > $most} {
        set most $count
        set best $index
      }
      incr index
    }
    if {$best < 0} {
      break
    }
    lappend picks $best
    foreach target [lindex $lists $best] {
      if {[lindex $covered $target]} {
        continue
      }
      lset covered $target 1
      foreach owner $owners($target) {
        lset counts $owner [expr {[lindex $counts $owner] - 1}]
      }
    }
  }
  return $picks
}

# Cluster points that bring every register within reach
set cover_radius [expr {round(($spare_reach - $spare_cluster_radius - $spare_register_drift) * $dbu)}]
set cover [cover_lists $candidates $targets $cover_radius]
set covered [lrepeat [llength $targets] 0]
set cover_picks [greedy_cover $cover covered -1]
if {[lsearch $covered 0] >= 0} {
  error "Spares: [llength [lsearch -all $covered 0]] registers lie out of reach of every row"
}

# ECO reserve
# Each group gets its cells at the candidate whose farthest register of the
# group is nearest. They are cut into clusters of at most spare_tie_loads
# inputs, with the kinds dealt out in turn so that each cluster holds a mix.
set reserve_radius [expr {round($spare_reserve_radius * $dbu)}]
set reserve_clusters {}
set reserve_cells 0
foreach {group pattern expected cells} $spare_reserve {
  set members [lsearch -all -exact -index 4 $registers $group]
  if {[llength $members] != $expected} {
    error "Spares: reserve group $group matches [llength $members] registers, not $expected"
  }
  set best -1
  set index 0
  foreach candidate $candidates {
    lassign $candidate x y
    set farthest 0.0
    foreach member $members {
      lassign [lindex $targets $member] target_x target_y
      set farthest [expr {max($farthest, hypot($target_x - $x, $target_y - $y))}]
    }
    if {$best < 0 || $farthest < $best_distance} {
      set best $index
      set best_distance $farthest
    }
    incr index
  }
  if {$best_distance + $reserve_radius + $spare_register_drift * $dbu > $spare_reach * $dbu} {
    error [format "Spares: reserve group %s spreads %.1f um from its best point" $group [expr {$best_distance / $dbu}]]
  }

  set dealt {}
  set left $cells
  while {[llength $left]} {
    set next {}
    foreach {kind count} $left {
      lappend dealt $kind
      if {$count > 1} {
        lappend next $kind [expr {$count - 1}]
      }
    }
    set left $next
  }
  set chunks {}
  set chunk [dict create]
  set loads 0
  foreach kind $dealt {
    set inputs [input_count [dict get $spare_kinds $kind]]
    if {$loads + $inputs > $spare_tie_loads} {
      lappend chunks $chunk
      set chunk [dict create]
      set loads 0
    }
    dict incr chunk $kind
    incr loads $inputs
  }
  lappend chunks $chunk
  foreach chunk $chunks {
    lappend reserve_clusters [list $group $best $chunk]
    incr reserve_cells [expr {[tcl::mathop::+ {*}[dict values $chunk]] + 2}]
  }
}

# More clusters up to the cell target
# Each added point covers the most registers not yet within half the cover
# radius of a cluster, so that the cells go where registers are dense.
set cluster_cells [expr {[dict size $spare_kinds] + 2}]
set chain_count 0
dict for {clock chains} $scan_chains {
  incr chain_count [llength $chains]
}
set flop_cells [expr {2 * $spare_flops_per_chain * $chain_count}]
set planned [expr {[llength $cover_picks] * $cluster_cells + $reserve_cells + $flop_cells}]
set extra [expr {max(0, ($spare_cell_target - $planned) / $cluster_cells)}]
set extra_picks {}
if {$extra > 0} {
  set near [cover_lists $candidates $targets [expr {$cover_radius / 2}]]
  set near_covered [lrepeat [llength $targets] 0]
  foreach pick [concat $cover_picks [lmap cluster $reserve_clusters {lindex $cluster 1}]] {
    foreach target [lindex $near $pick] {
      lset near_covered $target 1
    }
  }
  set extra_picks [greedy_cover $near near_covered $extra]
}
puts "Spares: [llength $cover_picks] clusters for reach, [llength $extra_picks] more for the cell target,\
  [llength $reserve_clusters] for the reserve"

# Revision field
# Each bit's tie cell is legalized here and gets a tie of the other value on
# the next sites of its row, with its output open, so that a change of the
# wiring alone sets another revision.
set revision_radius [expr {round($spare_cluster_radius * $dbu)}]
set revision_ties [dict create]
if {$revision_bits > 0} {
  foreach inst [$block getInsts] {
    if {[regexp $revision_tie_pattern [string map {\\ ""} [$inst getName]] -> bit value]} {
      dict set revision_ties $bit [list $inst $value]
    }
  }
}
if {[dict size $revision_ties] != $revision_bits} {
  error "Spares: [dict size $revision_ties] revision tie cells found, not $revision_bits"
}
set revisions {}
foreach bit [lsort -integer [dict keys $revision_ties]] {
  lassign [dict get $revision_ties $bit] tie value
  set master [[$tie getMaster] getName]
  set own [expr {$value eq "high" ? $tech(tie_high) : $tech(tie_low)}]
  set other [expr {$value eq "high" ? $tech(tie_low) : $tech(tie_high)}]
  if {$master ne $own} {
    error "Spares: revision bit $bit is $master, not $own"
  }
  set net [[output_of $tie] getNet]
  if {$net eq "NULL"} {
    error "Spares: revision tie [$tie getName] drives no net"
  }
  set box [$tie getBBox]
  lassign [place_row [list [list "" "" $tie] [list revision_twin_$bit $other]] \
    [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] $revision_radius] tie twin
  # The twin drives a net of its own with no load, so that a change that
  # moves the bit onto it rewires a connected cell of the base
  set twin_net [odb::dbNet_create $block revision_twin_${bit}_out]
  $twin_net setSigType SIGNAL
  [output_of $twin] connect $twin_net

  foreach cell [list $tie $twin] {
    $cell setDoNotTouch 1
    lappend kept_cells $cell
  }
  foreach kept [list $net $twin_net] {
    $kept setDoNotTouch 1
    lappend kept_nets $kept
  }
  lappend revisions [list $bit [$tie getName] [$twin getName] [$net getName]]
}

# Reserve clusters first, where the change needs them, then the rest
set number 0
foreach cluster $reserve_clusters {
  lassign $cluster group pick chunk
  set gates {}
  dict for {kind count} $chunk {
    lappend gates $kind [dict get $spare_kinds $kind] $count
  }
  lassign [lindex $candidates $pick] x y
  build_cluster [format r%02d [incr number]] reserve $group $x $y $reserve_radius $gates
}
set gates {}
dict for {kind master} $spare_kinds {
  lappend gates $kind $master 1
}
set cluster_radius [expr {round($spare_cluster_radius * $dbu)}]
set number 0
foreach pick [concat $cover_picks $extra_picks] {
  lassign [lindex $candidates $pick] x y
  build_cluster [format c%02d [incr number]] cover - $x $y $cluster_radius $gates
}

# Spare flops
# A domain's spare flops are spread over its registers and dealt to its
# chains in the chains' serpentine order. The scan stitch puts a chain's
# spare flops last, in the order of their numbers. Each flop takes the
# clock's root net, so that the tree builder takes it as a sink, the scan
# enable of the nearest register of its domain, and its own tie-low on D.
set flop_radius [expr {round($spare_flop_radius * $dbu)}]
set band_height [expr {round($scan_band_height * $dbu)}]
dict for {clock chains} $scan_chains {
  set members [lsearch -all -exact -index 3 $registers $clock]
  set count [expr {$spare_flops_per_chain * [llength $chains]}]
  set root [[$block findBTerm $clock] getNet]
  set sites $members
  if {[dict exists $spare_flop_sites $clock]} {
    set pattern [dict get $spare_flop_sites $clock]
    set sites [lmap member $members {
      if {![regexp $pattern [lindex $registers $member 5]]} continue
      set member
    }]
  }
  if {[llength $sites] < $count} {
    error "Spares: clock $clock has [llength $sites] registers for its $count spare flops to stand beside"
  }

  # The first flop goes to the register nearest the mean, each further one
  # to the register farthest from those already chosen
  set mean_x [expr {[tcl::mathop::+ {*}[lmap site $sites {lindex $targets $site 0}]] / double([llength $sites])}]
  set mean_y [expr {[tcl::mathop::+ {*}[lmap site $sites {lindex $targets $site 1}]] / double([llength $sites])}]
  set nearest [lmap site $sites {
    lassign [lindex $targets $site] x y
    expr {hypot($x - $mean_x, $y - $mean_y)}
  }]
  set pick [lsearch -exact -real $nearest [tcl::mathfunc::min {*}$nearest]]
  set nearest [lrepeat [llength $sites] 1e30]
  set chosen {}
  while {[llength $chosen] < $count} {
    lappend chosen [lindex $sites $pick]
    lassign [lindex $targets [lindex $sites $pick]] chosen_x chosen_y
    set nearest [lmap member $sites distance $nearest {
      lassign [lindex $targets $member] x y
      expr {min($distance, hypot($x - $chosen_x, $y - $chosen_y))}
    }]
    set pick [lsearch -exact -real $nearest [tcl::mathfunc::max {*}$nearest]]
  }

  set keyed {}
  foreach pick $chosen {
    lassign [lindex $targets $pick] x y
    set band [expr {$y / $band_height}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $pick]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

  foreach chain $chains {
    lassign $chain input_port output_port
    if {![regexp {\[(\d+)\]$} $output_port -> chain_number]} {
      error "Spares: chain output $output_port has no index"
    }
    for {set number 0} {$number < $spare_flops_per_chain} {incr number} {
      set ordered [lassign $ordered pick]
      lassign [lindex $targets $pick] x y
      set name spare_ff_${chain_number}_$number
      lassign [place_row [list [list $name $spare_flop_master] [list ${name}_tielo $tech(tie_low)]] \
        $x $y $flop_radius] flop tie

      set enable ""
      set best ""
      foreach member $members {
        set scan_enable [[lindex $registers $member 0] findITerm SE]
        if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
          continue
        }
        lassign [lindex $targets $member] member_x member_y
        set distance [expr {hypot($member_x - $x, $member_y - $y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set enable [$scan_enable getNet]
        }
      }
      if {$enable eq ""} {
        error "Spares: no scan enable on clock $clock"
      }

      set low [odb::dbNet_create $block ${name}_low]
      set output [odb::dbNet_create $block ${name}_qn]
      [output_of $tie] connect $low
      [$flop findITerm D] connect $low
      [$flop findITerm CLK] connect $root
      [$flop findITerm SE] connect $enable
      [$flop findITerm QN] connect $output
      [$flop findITerm SI] connect $output
      $tie setDoNotTouch 1
      $low setDoNotTouch 1
      lappend kept_nets $low
      lappend spare_cells [list $flop flop ff_${chain_number}_$number $clock] [list $tie tielo ff_${chain_number}_$number $clock]
      lappend clusters [list ff_${chain_number}_$number flop $chain_number [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
}
# Every spare but the flops is dont_touch. A dont_touch flop would stop
# the tree builder.
foreach cell $spare_cells {
  lassign $cell inst kind
  if {$kind ne "flop"} {
    $inst setDoNotTouch 1
  }
}

global_connect

# Plan and placement for the report
set tsv_file $::env(REPORT_DIR)/spares.tsv
set tsv [open $tsv_file w]
puts $tsv "level\t$::env(LEVEL)"
puts $tsv "dbu\t$dbu"
puts $tsv "reach\t$spare_reach"
puts $tsv "cells\t$level_cells"
puts $tsv "target\t$spare_cell_target"
puts $tsv "kinds\t[join [concat [dict keys $spare_kinds] tiehi tielo] \t]"
foreach {group pattern expected cells} $spare_reserve {
  puts $tsv "group\t$group\t$expected"
  foreach {kind count} $cells {
    puts $tsv "require\t$group\t$kind\t$count"
  }
}
foreach cluster $clusters {
  lassign $cluster id role group x y
  puts $tsv [format "cluster\t%s\t%s\t%s\t%.3f\t%.3f" $id $role $group $x $y]
}
set masters [dict create]
proc placed_fields {inst} {
  return [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] \t]
}
foreach register $registers {
  lassign $register inst - - domain group
  lassign [dict get $legal [$inst getName]] - - legal_x legal_y orient
  puts $tsv [join [list register [$inst getName] [[$inst getMaster] getName] $legal_x $legal_y $orient $domain $group] \t]
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
foreach cell $spare_cells {
  lassign $cell inst kind cluster domain
  puts $tsv "spare\t[placed_fields $inst]\t$kind\t$cluster\t$domain"
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
foreach inst $kept_cells {
  puts $tsv "kept\t[placed_fields $inst]"
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  puts $tsv "master\t$name\t[$master getWidth]\t[$master getHeight]"
}
foreach revision $revisions {
  puts $tsv "revision\t[join $revision \t]"
}
foreach net $kept_nets {
  set pins [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] " " [[$iterm getMTerm] getName]}]]
  puts $tsv "net\t[$net getName]\t[join $pins \t]"
}
close $tsv

# The report fails the stage where a register is out of reach of a kind or a
# reserve group is short of cells
set report_script [file join [file dirname [file normalize $::env(FLOW_DIR)]] scripts spare_report.py]
if {[catch {exec python3 $report_script $tsv_file --report $::env(REPORT_DIR)/$::env(STAGE_NAME).rpt 2>@1} output]} {
  puts $output
  error "Spare cells miss their plan, see $::env(REPORT_DIR)/$::env(STAGE_NAME).rpt"
}
puts $output
