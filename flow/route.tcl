load_settings route

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# global_route stops on overflow, so a congested die never reaches detailed routing.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
# The keep-out lets only signals cross it on M6 and M7. Clocks route on M4 to
# M7 too, so M6 and M7 lose their capacity over it and nothing new crosses.
set keepout_um [expr {[[$block getDieArea] xMax] / double($dbu) - $keepout_size}]
foreach layer {M6 M7} {
  set_global_routing_region_adjustment [list $keepout_um 0 [expr {$keepout_um + $keepout_size}] $keepout_size] \
    -layer $layer -adjustment 1.0
}
global_route -congestion_report_file $flow_dir/reports/route_congestion.rpt

# Cells that the repair adds or moves get their routes in the same round.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $flow_dir/reports/route_congestion_repair.rpt

# DETAILED ROUTE
# A gcell that straddles the keep-out's edge still let a clock wire in, so the
# detailed router sees M6 and M7 obstructed there for this step alone.
set keepout_blocks {}
foreach layer {M6 M7} {
  lappend keepout_blocks [odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {round($keepout_um * $dbu)}] 0 [[$block getDieArea] xMax] [expr {round($keepout_size * $dbu)}]]
}
detailed_route -output_drc $flow_dir/reports/route_drc.rpt -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer
foreach obstruction $keepout_blocks { odb::dbObstruction_destroy $obstruction }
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
