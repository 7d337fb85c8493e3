# One ECO round on the routed database. The edits come from flow/eco/*.tcl,
# in name order, and may add, resize or rewire cells; repair_timing follows.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
load_settings route
load_settings eco

# EDITS
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers
# The keep-out lets only signals cross it on M6 and M7. Clocks route on M4 to
# M7 too, so M6 and M7 lose their capacity over it and nothing new crosses.
set keepout_um [expr {[[$block getDieArea] xMax] / double($dbu) - $keepout_size}]
foreach layer {M6 M7} {
  set_global_routing_region_adjustment [list $keepout_um 0 [expr {$keepout_um + $keepout_size}] $keepout_size] \
    -layer $layer -adjustment 1.0
}
global_route -start_incremental
foreach script [lsort [glob -nocomplain $flow_root/eco/*.tcl]] {
  source $script
}
estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin

# Cells that stood still keep their places; only new and resized ones move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_connect

# Nets whose pins changed or moved lose their wires and are routed again.
set touched {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
# A gcell that straddles the keep-out's edge still let a clock wire in, so the
# detailed router sees M6 and M7 obstructed there for this step alone.
set keepout_blocks {}
foreach layer {M6 M7} {
  lappend keepout_blocks [odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {round($keepout_um * $dbu)}] 0 [[$block getDieArea] xMax] [expr {round($keepout_size * $dbu)}]]
}
detailed_route -output_drc $flow_dir/reports/eco_drc.rpt -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer
foreach obstruction $keepout_blocks { odb::dbObstruction_destroy $obstruction }

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# The timer takes the extraction only from a SPEF that it reads back.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/eco.spef
read_spef $flow_dir/eco.spef
stage_reports eco
