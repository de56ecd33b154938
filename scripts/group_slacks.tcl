# Worst path to every endpoint on sign-off's final database, with its start

if {[catch {
  source $::env(TECH_TCL)
  set_thread_count $::env(THREADS)
  set corner $::env(CORNER)
  set side $::env(SIDE)
  set delay [dict get {setup max hold min} $side]

  # As sign-off times its database: one corner, propagated clocks
  set role [dict get {SS slow TT typical FF fast} $corner]
  foreach lib [concat $tech(libs_$role) $tech(macro_libs) $::env(BLOCK_LIBS)] {
    read_liberty $lib
  }
  read_db $::env(DATABASE)
  read_spef $::env(SPEF_FILE)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]

  set paths [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "no $side path"
  }

  set table [open $::env(GROUP_FILE) w]
  puts $table "start,start_clock,end,end_clock,slack_ps"
  foreach path $paths {
    # A path checked at a pin alone, such as a minimum period, has no start
    set start [get_property $path startpoint]
    set start [expr {$start eq "NULL" || $start eq "" ? "-" : [get_full_name $start]}]
    set end [get_full_name [get_property $path endpoint]]
    set clocks {}
    foreach property {startpoint_clock endpoint_clock} {
      set clock [get_property $path $property]
      lappend clocks [expr {$clock eq "NULL" || $clock eq "" ? "-" : [get_name $clock]}]
    }
    lassign $clocks start_clock end_clock
    puts $table [format "%s,%s,%s,%s,%.3f" $start $start_clock $end $end_clock [get_property $path slack]]
  }
  close $table
  puts "[llength $paths] $side endpoints at $corner"
} message]} {
  puts "Error: $message"
  exit 1
}
exit 0
