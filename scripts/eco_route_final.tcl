# Checks, extraction and timing of the spliced layout of a metal-only patch

foreach lef [concat $tech(lefs) $tech(macro_lefs) $block_lefs] {
  read_lef $lef
}
read_def $::env(ECO_DEF)
source $::env(FLOW_DIR)/load_corners.tcl
source $::env(FLOW_DIR)/stage_report.tcl
set block [ord::get_db_block]

# Marks and placement states that DEF does not carry
set stream [open $::env(ECO_KEPT)]
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] kind name status
  switch $kind {
    cell {
      [$block findInst $name] setDoNotTouch 1
    }
    status {
      [$block findInst $name] setPlacementStatus $status
    }
    net {
      [$block findNet $name] setDoNotTouch 1
    }
    default {
      error "Unread line in $::env(ECO_KEPT): $line"
    }
  }
}
close $stream

# Changed nets
set changed {}
set stream [open $::env(ECO_NETS)]
while {[gets $stream line] >= 0} {
  lappend changed [lindex [split $line "\t"] 0]
}
close $stream

# Placement and grid
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Routing: every changed net routed, no open or antenna anywhere, no violation
set unrouted {}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "No net $name in $::env(ECO_DEF)"
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  error "[llength $unrouted] changed nets have no wiring: [lrange $unrouted 0 9]"
}
set faults [check_wiring -verbose]
if {$faults > 0} {
  error "The spliced layout has $faults wiring faults"
}
set antennas [check_antennas -report_file $::env(REPORT_DIR)/eco_final_antennas.rpt]
if {$antennas > 0} {
  error "The spliced layout has $antennas antenna violations"
}
set drc_report $::env(REPORT_DIR)/eco_final_drc.rpt
drt::check_drc -output_file $drc_report
set violations [route_violations $drc_report]
if {$violations > 0} {
  error "The spliced layout has $violations routing violations, listed in $drc_report"
}
block_figure route_overflow 0

read_extracted $::env(STAGE_OUT).spef
read_tree_constraints
report_stage eco

# Paths through the changed nets
# A path misses where its slack is under the margins at which the flow's ECO
# stage would start a repair.
set nets {}
foreach name $changed {
  set found [get_nets -quiet [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
  if {[llength $found] == 0} {
    set found [get_nets -quiet $name]
  }
  if {[llength $found] == 0} {
    error "The timer does not find net $name"
  }
  lappend nets {*}$found
}
set report [open $::env(REPORT_DIR)/eco_paths.rpt w]
set misses {}
foreach {side corner margin} [list max $setup_corner $setup_margin(eco) min FF $hold_margin(eco)] {
  set paths [find_timing_paths -path_delay $side -scenes $corner -through $nets \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts $report [format "%s %s %8.1f %s" [expr {$side eq "max" ? "setup" : "hold"}] $corner $slack $endpoint]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < $margin} {
      lappend misses "[expr {$side eq "max" ? "setup" : "hold"}] $corner $endpoint [format %.1f $slack] ps"
    }
  }
  if {$worst eq ""} {
    error "No $side path at $corner runs through the changed nets"
  }
  set line [format "changed paths, %s at %s: %d endpoints, worst %.1f ps, margin %.1f ps" \
    [expr {$side eq "max" ? "setup" : "hold"}] $corner [llength $paths] $worst $margin]
  puts $line
  puts $report $line
}
close $report
if {[llength $misses] > 0} {
  error "[llength $misses] paths through the changed nets miss the ECO margins, which only another spare can mend: [lrange $misses 0 4]"
}
