# Stage figures against the stage's margins

# Worst slack and total negative slack of one side at one corner
proc corner_slack {side corner} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -scenes $corner] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set total 0.0
  foreach path [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [list $worst $total]
}

# Worst slack of one side over the stage's corners
proc worst_slack_of {side} {
  global timing_corners setup_corner
  set corners [expr {$side eq "max" ? [list $setup_corner] : $timing_corners}]
  set worst ""
  foreach corner $corners {
    set slack [lindex [corner_slack $side $corner] 0]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Routing figures travel with the database as properties of the block
proc block_figure {name {value ""}} {
  set block [ord::get_db_block]
  set property [odb::dbIntProperty_find $block $name]
  if {$value ne ""} {
    if {$property eq "NULL"} {
      odb::dbIntProperty_create $block $name $value
    } else {
      $property setValue $value
    }
    return $value
  }
  if {$property eq "NULL"} {
    return "-"
  }
  return [$property getValue]
}

proc report_stage {margins} {
  global setup_margin hold_margin timing_corners setup_corner
  set stage $::env(STAGE_NAME)
  set lines [list "Stage $stage of $::env(LEVEL), margins of $margins"]

  lassign [corner_slack max $setup_corner] worst total
  set margin $setup_margin($margins)
  set verdict [expr {$worst >= $margin ? "MET" : "MISSED"}]
  lappend lines [format "setup %s  WNS %8.1f ps  TNS %10.1f ps  margin %5.1f ps  %s" \
    $setup_corner $worst $total $margin $verdict]
  foreach corner $timing_corners {
    lassign [corner_slack min $corner] worst total
    set margin $hold_margin($margins)
    set verdict [expr {$worst >= $margin ? "MET" : "MISSED"}]
    lappend lines [format "hold  %s  WNS %8.1f ps  TNS %10.1f ps  margin %5.1f ps  %s" \
      $corner $worst $total $margin $verdict]
  }

  # Cells exclude fill and taps, utilization counts cells, taps and macros
  set block [ord::get_db_block]
  set cells 0
  set macros 0
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "CORE_SPACER" || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      incr macros
    } elseif {$type ne "CORE_WELLTAP"} {
      incr cells
    }
  }
  set core [$block getCoreArea]
  set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
  lappend lines "overflow [block_figure route_overflow]  drc [block_figure route_violations]"
  lappend lines [format "cells %d  macros %d  utilization %.1f%%" $cells $macros $utilization]

  set report [open $::env(REPORT_DIR)/$stage.rpt w]
  foreach line $lines {
    puts $line
    puts $report $line
  }
  close $report
}

# Entries of a report in the router's violation format
proc count_violations {report_file} {
  set count 0
  set report [open $report_file]
  while {[gets $report line] >= 0} {
    if {[string match "*violation type*" $line]} {
      incr count
    }
  }
  close $report
  return $count
}

# Overflow from the router's congestion report, which lists each crowded
# place as one violation and is written only where there is one. An entry
# whose usage stays within its capacity passes only the tracks kept back for
# pin access and does not count. A stage ends here on any overflow.
proc route_overflow {report_file} {
  set count 0
  set adjusted 0
  if {[file exists $report_file]} {
    set report [open $report_file]
    while {[gets $report line] >= 0} {
      if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
        if {$usage > $capacity} {
          incr count
        } else {
          incr adjusted
        }
      }
    }
    close $report
    if {$count + $adjusted != [count_violations $report_file]} {
      error "Unread entries in $report_file"
    }
  }
  if {$adjusted > 0} {
    puts "Global route: $adjusted places over their adjusted capacity only, with free tracks"
  }
  # The report gives a gcell's capacity after the layer adjustments, so a
  # place over it may still have free tracks. Such places are let through
  # only where the router's trial route of a copy finds that the design
  # routes clean.
  if {$count > 0} {
    set trial [file rootname $report_file]_trial.rpt
    if {[design_routes $trial]} {
      puts "Global route: $count places over the reported capacity, and the trial route finds free tracks"
      set count 0
    } else {
      block_figure route_overflow $count
      error "Global route left $count crowded places, listed in $report_file and $trial"
    }
  }
  block_figure route_overflow $count
}

proc route_violations {report_file} {
  return [block_figure route_violations [count_violations $report_file]]
}
