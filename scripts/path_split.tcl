# Worst setup path to each listed endpoint, split into launch, cell, wire and required time

if {[catch {
  source $::env(TECH_TCL)
  set_thread_count $::env(THREADS)

  if {$::env(SLACK_SOURCE) eq "global_route"} {
    source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
    read_db $::env(DATABASE)
    source $::env(FLOW_DIR)/load_corners.tcl
    # The fit's via resistance, which the estimate otherwise leaves at zero
    if {$::env(VIA_RC) ne ""} {
      set rc [open $::env(VIA_RC)]
      foreach line [split [read $rc] \n] {
        if {[string match "set_layer_rc -via *" $line]} {
          eval $line
        }
      }
      close $rc
    }
    estimate_parasitics -global_routing
    read_tree_constraints
    set scene [list -scenes SS]
  } else {
    foreach lib [concat $tech(libs_slow) $tech(macro_libs) $::env(BLOCK_LIBS)] {
      read_liberty $lib
    }
    read_db $::env(DATABASE)
    read_spef $::env(SPEF_FILE)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    set scene {}
  }

  set names [split [string trim [read [open $::env(ENDPOINTS)]]] \n]
  set table [open $::env(SPLIT_FILE) w]
  puts $table "endpoint,slack_ps,launch_ps,cell_ps,wire_ps,required_ps"
  foreach name $names {
    set target [get_pins -quiet $name]
    if {[llength $target] == 0} {
      set target [get_ports -quiet $name]
    }
    if {[llength $target] == 0} {
      error "no pin or port $name"
    }
    set path [lindex [find_timing_paths -path_delay max -to $target {*}$scene] 0]
    if {$path eq ""} {
      error "no setup path to $name"
    }
    set points [get_property $path points]
    set launch [get_property [lindex $points 0] arrival]
    set previous $launch
    set cell 0.0
    set wire 0.0
    foreach point [lrange $points 1 end] {
      set arrival [get_property $point arrival]
      set pin [get_property $point pin]
      if {[sta::pin_direction $pin] eq "input" && ![$pin is_top_level_port]} {
        set wire [expr {$wire + $arrival - $previous}]
      } elseif {[$pin is_top_level_port] && [sta::pin_direction $pin] eq "output"} {
        set wire [expr {$wire + $arrival - $previous}]
      } else {
        set cell [expr {$cell + $arrival - $previous}]
      }
      set previous $arrival
    }
    set slack [get_property $path slack]
    puts $table [format "%s,%.3f,%.3f,%.3f,%.3f,%.3f" $name $slack $launch $cell $wire [expr {$slack + $previous}]]
  }
  close $table
  puts "[llength $names] paths split from $::env(SLACK_SOURCE)"
} message]} {
  puts "Error: $message"
  exit 1
}
exit 0
