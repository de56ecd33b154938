# Slack of every endpoint as one layout stage times it, or on the signed-off layout

if {[catch {
  source $::env(TECH_TCL)
  set_thread_count $::env(THREADS)
  set source $::env(SLACK_SOURCE)
  set side $::env(SIDE)
  set slack_corner $::env(CORNER)
  set delay [dict get {setup max hold min} $side]

  if {$source in {placement placement_final clock_tree global_route detail_route}} {
    # As the stage's own report, with both corners loaded. Placement's
    # clocks are still ideal, and placement_final times the final layout
    # as placement does.
    source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
    read_db $::env(DATABASE)
    source $::env(FLOW_DIR)/load_corners.tcl
    switch $source {
      placement - placement_final - clock_tree { estimate_parasitics -placement }
      global_route { estimate_parasitics -global_routing }
      detail_route {
        foreach timing_corner $timing_corners {
          read_spef -corner $timing_corner $::env(SPEF_FILE)
        }
      }
    }
    if {$source ni {placement placement_final}} {
      read_tree_constraints
    }
    set scene [list -scenes $slack_corner]
  } elseif {$source in {final final_ideal}} {
    # As sign-off times its own database of the final layout. The port
    # budgets count from a reference register near the mean clock arrival,
    # and the router's timer picks another one than sign-off's, which moves
    # port slack by up to 20 ps, so this side runs in OpenROAD.
    set role [dict get {SS slow TT typical FF fast} $slack_corner]
    foreach lib [concat $tech(libs_$role) $tech(macro_libs) $::env(BLOCK_LIBS)] {
      read_liberty $lib
    }
    read_db $::env(DATABASE)
    read_spef $::env(SPEF_FILE)
    if {$source eq "final"} {
      set ::clock_tree_built 1
      read_sdc $::env(SDC_FILE)
      set_propagated_clock [all_clocks]
    } else {
      # Ideal clocks, as placement times them
      read_sdc $::env(SDC_FILE)
    }
    set scene {}
  } else {
    error "unknown slack source $source"
  }

  # Setup is judged on one clock, hold on every path group
  set group {}
  if {$side eq "setup"} {
    set group [list -path_group $::env(CLOCK)]
  }
  set worst ""
  foreach path [find_timing_paths -path_delay $delay {*}$scene] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no $side path in any group"
  }
  set paths [find_timing_paths -path_delay $delay {*}$group {*}$scene \
    -group_path_count 10000000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "no $side path"
  }

  set table [open $::env(SLACK_FILE) w]
  puts $table [format "# worst %s slack of all groups %.3f ps" $side $worst]
  puts $table "endpoint,slack_ps"
  set endpoints [dict create]
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[string first , $endpoint] >= 0} {
      error "endpoint name $endpoint holds a comma"
    }
    # An endpoint reached from several groups keeps its worst slack
    set slack [get_property $path slack]
    if {![dict exists $endpoints $endpoint] || $slack < [dict get $endpoints $endpoint]} {
      dict set endpoints $endpoint $slack
    }
  }
  dict for {endpoint slack} $endpoints {
    puts $table [format "%s,%.3f" $endpoint $slack]
  }
  close $table
  puts "[dict size $endpoints] $side endpoints at $slack_corner from $source, worst slack of all groups $worst ps"
} message]} {
  puts "Error: $message"
  exit 1
}
exit 0
