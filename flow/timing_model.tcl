# Timing view of the slice at one corner

# The constraints leave out the port drivers while this is set, so that a
# driver on the clock port does not count into every arc of the view.
set ::writing_timing_view 1
source $::env(FLOW_DIR)/load_timing.tcl
estimate_parasitics -placement

write_timing_model -library_name lc_slice_$::env(CORNER) -cell_name lc_slice $::env(TARGET)
