set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# NETLISTS
set final_dir $flow_dir/final
file mkdir $final_dir
write_def $final_dir/$::env(TOP).def
write_verilog $final_dir/$::env(TOP).v
write_verilog -include_pwr_gnd $final_dir/$::env(TOP)_power.v

# PARASITICS
# The rules hold one set, which serves both corners. The timer takes the
# extraction only from a SPEF that it reads back.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/$::env(TOP).spef
read_spef $final_dir/$::env(TOP).spef
stage_reports finish
