# The timing view of one corner, in a session that has loaded that corner alone:
# with several loaded, the fast view took the slow clock-to-output.
set corner $::env(VIEW_CORNER)
read_spef $::env(LAYOUT_SPEF)
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(TOP) $::env(VIEW_FILE)
