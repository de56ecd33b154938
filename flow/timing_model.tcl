# Timing view of the slice at one corner, from its extracted layout

# The constraints leave out the port drivers while this is set, so that a
# driver on the clock port does not count into every arc of the view.
set ::writing_timing_view 1
source $::env(FLOW_DIR)/load_timing.tcl

set spef [file dirname $::env(REPORT_DIR)]/lc_slice_$::env(CORNER).spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef

# The view carries the tree's insertion delay, so clocks are propagated
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

write_timing_model -library_name lc_slice_$::env(CORNER) -cell_name lc_slice $::env(TARGET)
