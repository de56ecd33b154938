# Timer sessions of the hand-off on a level's final netlist and parasitics

# Output of a report command as text
proc report_text {args} {
  sta::redirect_string_begin
  {*}$args
  return [sta::redirect_string_end]
}

# Worst slack of one side in ps
proc worst_slack {side} {
  if {![regexp {worst slack \S+ (\S+)} [report_text report_worst_slack -$side -digits 3] -> worst]} {
    error "no worst $side slack in report_worst_slack"
  }
  return $worst
}

# Path points as {pin arrival} pairs
proc path_points {path} {
  lmap point [get_property $path points] {
    list [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
}

# Figures of the paths of one search, read before the next search frees them:
# each a dict of clock, bounded, slack, first and last arrival, from and to
proc path_figures {clock_side args} {
  set found {}
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set clock [get_property $path $clock_side]
    set points [path_points $path]
    lappend found [dict create clock [get_full_name $clock] period [get_property $clock period] \
      bounded [$path is_path_delay] slack [get_property $path slack] \
      first [lindex $points 0 1] last [lindex $points end 1] from [lindex $points 0 0] to [lindex $points end 0]]
  }
  return $found
}

# One row for each clock and figure of a port. Bounded paths share one group
# across clocks, so each clock is then asked for on its own.
proc port_rows {output port direction} {
  set name [get_full_name $port]
  if {$direction eq "input"} {
    set sides {max setup min hold}
    set clock_side endpoint_clock
    set through [list -from $port]
  } else {
    set sides {max latest min earliest}
    set clock_side startpoint_clock
    set through [list -to $port]
  }
  foreach {side figure} $sides {
    set paths [path_figures $clock_side -path_delay $side {*}$through]
    if {1 in [lmap path $paths {dict get $path bounded}]} {
      set paths {}
      foreach clock [all_clocks] {
        set clocked [expr {$direction eq "input" ? [list -from $port -to $clock] : [list -from $clock -to $port]}]
        lappend paths {*}[path_figures $clock_side -path_delay $side {*}$clocked]
      }
    }
    set worst {}
    set sign [expr {$figure eq "earliest" ? -1 : 1}]
    foreach path $paths {
      set clock [dict get $path clock]
      if {[dict get $path bounded]} {
        set value bounded
      } elseif {$figure eq "setup"} {
        set value [expr {[dict get $path period] - [dict get $path slack] - [dict get $path first]}]
      } elseif {$figure eq "hold"} {
        set value [expr {[dict get $path first] - [dict get $path slack]}]
      } else {
        set value [dict get $path last]
      }
      if {![dict exists $worst $clock] || $value eq "bounded"
          || ([dict get $worst $clock value] ne "bounded" && $sign * $value > $sign * [dict get $worst $clock value])} {
        dict set worst $clock [dict create value $value from [dict get $path from] to [dict get $path to]]
      }
    }
    dict for {clock found} $worst {
      set value [dict get $found value]
      puts $output [format "%s,%s,%s,%s,%s,%s,%s" $name $direction $clock $figure \
        [expr {$value eq "bounded" ? $value : [format %.3f $value]}] [dict get $found from] [dict get $found to]]
    }
  }
}

proc require_files {names} {
  foreach name $names {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      error "missing file [expr {[info exists ::env($name)] ? $::env($name) : {}}] ($name)"
    }
  }
}

if {[catch {
  source $::env(TECH_TCL)
  set_thread_count $::env(THREADS)
  suppress_msg 1212 198
  set action $::env(ACTION)
  set corners $::env(CORNERS)
  require_files {NETLIST SDC_FILE}
  set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}]
  set block_libs [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : {}}]
  foreach corner $corners {
    foreach path [concat $block_lefs [list $::env(SPEF)] [lmap lib $block_libs {string map [list @ $corner] $lib}]] {
      set path [string map [list @ $corner] $path]
      if {![file readable $path]} {
        error "missing file $path"
      }
    }
  }

  # Layout views, so that macros and blocks are known as such
  foreach lef [concat $tech(lefs) $tech(macro_lefs) $block_lefs] {
    read_lef $lef
  }

  # Libraries of each corner. A block's view and the parasitics name their
  # corner where @ stands.
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set role [dict get {SS slow TT typical FF fast} $corner]
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach lib [concat $tech(libs_$role) $tech(macro_libs) [lmap lib $block_libs {string map [list @ $corner] $lib}]] {
      read_liberty {*}$scene $lib
    }
  }

  read_verilog $::env(NETLIST)
  link_design $::env(LEVEL)
  foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_spef {*}$scene [string map [list @ $corner] $::env(SPEF)]
  }

  # Constraints as sign-off reads them, with the tree built. A stand-alone
  # file is read as it is, so that nothing here makes up for what it lacks.
  if {[info exists ::env(STANDALONE)] && $::env(STANDALONE)} {
    read_sdc $::env(SDC_FILE)
  } else {
    if {[info exists ::env(VIEW)] && $::env(VIEW)} {
      set ::writing_timing_view 1
    }
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
  }

  set output [open $::env(OUTPUT) w]
  switch $action {
    sdc {
      # Every value the session holds, written back as numbers. The first
      # line names the generator, as the hand-off's readers expect.
      set written $::env(OUTPUT).body
      write_sdc -no_timestamp -digits 3 $written
      set body [open $written]
      set seen {}
      puts $output "# Generated by scripts/handoff_timing.tcl from $::env(SOURCE_SDC) on the final netlist of $::env(LEVEL)"
      puts $output "# Times in ps and capacitances in fF, with clocks propagated through the built tree."
      puts $output "# Port delays count from a reference register near the mean clock arrival at [join $corners {, }]."
      # A lib cell's derate comes once for each corner's library.
      foreach line [split [string trimright [read $body] \n] \n] {
        if {[string match set_timing_derate* $line] && [dict exists $seen $line]} {
          continue
        }
        dict set seen $line 1
        puts $output $line
      }
      close $body
      file delete $written
    }
    slacks {
      puts $output "kind,name,side,slack_ps"
      puts $output "worst,,setup,[worst_slack max]"
      puts $output "worst,,hold,[worst_slack min]"
    }
    ports {
      # Each port's own figure against each clock, relative to the clock
      # edge at the clock port: an input's setup and hold requirement, an
      # output's latest and earliest arrival. Uncertainty belongs to the
      # reader of the view, so it is taken off here. An input's requirement
      # is the capture edge less its slack and its arrival at the port
      # (setup), or its arrival less its slack (hold).
      #
      # The view's setup and hold arcs are checks, which the reader's delay
      # derates leave alone, so they hold the derated paths. Its
      # clock-to-output arcs are delays, which the reader derates itself, so
      # outputs are timed without derates. A port path here starts at the
      # reference register, and the clock path that it shares with the
      # capture register must earn no credit, because the reader's launch
      # is its own.
      #
      # A path that a set_max_delay bounds has no figure that a view could
      # hold, and is written as bounded.
      set sta_crpr_enabled 0
      foreach clock [all_clocks] {
        set_clock_uncertainty -setup 0 $clock
        set_clock_uncertainty -hold 0 $clock
      }
      puts $output "port,direction,clock,figure,value_ps,path_from,path_to"
      foreach port [all_inputs -no_clocks] {
        port_rows $output $port input
      }
      set_timing_derate -early 1.0
      set_timing_derate -late 1.0
      foreach port [all_outputs] {
        port_rows $output $port output
      }
    }
    default {
      error "unknown action $action"
    }
  }
  close $output
  puts "$action of $::env(LEVEL) at [join $corners {, }] written to $::env(OUTPUT)"
} message]} {
  puts "Error: $message"
  exit 1
}
exit 0
