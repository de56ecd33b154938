# Timing view of a level at one corner, from its signed-off parasitics

# Loads of a driver pin, across the hierarchy
proc load_count {pin} {
  set count 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {![$other is_hierarchical] && [$other is_load]} {
      incr count
    }
  }
  $connected finish
  return $count
}

# The constraints leave out the port drivers while this is set, so that a
# driver on the clock port does not count into every arc of the view.
set ::writing_timing_view 1
source $::env(FLOW_DIR)/load_timing.tcl
if {![file readable $::env(SPEF_FILE)]} {
  error "missing file $::env(SPEF_FILE)"
}
read_spef $::env(SPEF_FILE)

# A driver with loads but no parasitics would enter the view as an ideal wire.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $text \n] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [load_count $pin] > 0} {
      lappend bare $name
    }
  }
}
if {[llength $bare]} {
  error "[llength $bare] drivers with loads have no parasitics in $::env(SPEF_FILE) (first: [lindex $bare 0])"
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# An SDC that keeps its drivers here would put the clock driver's delay into
# every arc, so the view is refused.
write_sdc $::env(TARGET).sdc
set constraints [open $::env(TARGET).sdc]
set driven [regexp -line {^set_driving_cell} [read $constraints]]
close $constraints
file delete $::env(TARGET).sdc
if {$driven} {
  error "$::env(SDC_FILE) sets port drivers while writing_timing_view is set"
}

write_timing_model -library_name $::env(LEVEL)_$::env(CORNER) -cell_name $::env(LEVEL) $::env(TARGET)
