# Hold repair in shift mode, on the database of the stage before. The
# functional constraints hold scan_en at 0, so its tree and the chains'
# SI paths get no hold repair there. These paths have no functional timing,
# so their buffers cost the functional mode nothing.
load_settings cts
load_settings place
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin $shift_hold_margin
# The scan_en tree takes most of these buffers, and its slew at the SE pins
# stood at the limit without a margin.
repair_design -slew_margin $slew_margin
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
stage_reports shift
