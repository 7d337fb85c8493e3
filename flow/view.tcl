# The timing view of one corner, in a session that has loaded that corner alone:
# with several loaded, the fast view took the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
# The view must not count the test driver of the clock port into its arcs.
set_drive 0 [all_inputs]
read_spef $flow_dir/final/$::env(TOP).spef
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $flow_dir/final/$::env(TOP)_$corner.lib
