# Timing view of the slice at one corner, from sign-off's parasitics

# The constraints leave out the port drivers while this is set, so that a
# driver on the clock port does not count into every arc of the view.
set ::writing_timing_view 1
source $::env(FLOW_DIR)/load_timing.tcl

# The router's own extraction gives the cuts no resistance and reads 15 to
# 20% more capacitance than sign-off's. Views timed from it were up to 12 ps
# optimistic at the slice's ports, so we take sign-off's extraction of the
# same layout instead.
read_spef $::env(VIEW_SPEF)

# The view carries the tree's insertion delay, so clocks are propagated
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

write_timing_model -library_name lc_slice_$::env(CORNER) -cell_name lc_slice $::env(TARGET)
