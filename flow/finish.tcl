source $flow_root/settings/finish.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# NETLISTS
write_verilog $flow_dir/$::env(TOP).v
write_verilog -include_pwr_gnd $flow_dir/$::env(TOP)_power.v

# PARASITICS
# The rules file holds one set, so every corner gets the same extraction.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $view_corners {
  write_spef -corner $corner $flow_dir/$::env(TOP)_$corner.spef
}

# ABSTRACT
write_abstract_lef -bloat_factor $abstract_bloat $flow_dir/$::env(TOP).lef
