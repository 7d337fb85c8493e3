# The figures of a saved stage under other constraints, such as shift mode.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set parasitics $flow_dir/$::env(REPORT_SOURCE).spef
if {[file exists $parasitics]} {
  read_spef $parasitics
} else {
  estimate_parasitics -placement
}
stage_reports $::env(REPORT_NAME)
