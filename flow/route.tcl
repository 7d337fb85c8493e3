source $flow_root/settings/route.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# global_route stops on overflow, so a congested die never reaches detailed routing.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $flow_dir/reports/route_congestion.rpt

# Cells that the repair adds or moves get their routes in the same round.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $flow_dir/reports/route_congestion_repair.rpt

# DETAILED ROUTE
detailed_route -output_drc $flow_dir/reports/route_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7
check_antennas -report_file $flow_dir/reports/route_antennas.rpt

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# REPORTS
# The timer takes the extraction only from a SPEF that it reads back.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/route.spef
read_spef $flow_dir/route.spef
stage_reports route
