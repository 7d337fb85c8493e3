set flow_root [file dirname [file normalize [info script]]]
set platform $::env(PLATFORM_DIR)
set change_dir $::env(CHANGE_DIR)
set_thread_count $::env(THREADS)
source $flow_root/load_settings.tcl
load_settings route
load_settings eco_metal

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef

# DESIGN
# Every net but the touched ones comes in as special wiring, which both routers take as fixed metal.
read_def $::env(HELD_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# GLOBAL ROUTE
set_routing_layers -signal $eco_signal_layers -clock $eco_signal_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set keepout_um [expr {[[$block getDieArea] xMax] / double($dbu) - $keepout_size}]
foreach layer {M6 M7} {
  set_global_routing_region_adjustment [list $keepout_um 0 [expr {$keepout_um + $keepout_size}] $keepout_size] \
    -layer $layer -adjustment 1.0
}
global_route -critical_nets_percentage 0

# DETAILED ROUTE
# A gcell that straddles the keep-out's edge still lets a wire in, so the detailed router sees M6 and M7
# obstructed there, as in the routing stage.
foreach layer {M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {round($keepout_um * $dbu)}] 0 [[$block getDieArea] xMax] [expr {round($keepout_size * $dbu)}]
}
detailed_route -output_drc $change_dir/drc.rpt -bottom_routing_layer $bottom_routing_layer -top_routing_layer $eco_top_layer
write_def $::env(ROUTED_DEF)
