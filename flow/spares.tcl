# Spare islands enter the routed layout on sites that held fill, and every other cell keeps its place.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
load_settings route
load_settings spares

# BASE LAYOUT
# The layout as the spares find it, which the sign-off's frozen check compares with.
file mkdir $flow_dir/base
write_def $flow_dir/base/$::env(TOP).def

# PLANNED SITES
# A derivative has its own plan, on its own layout.
set sites_file $flow_root/spare_sites[expr {$derivative ne "" ? "_$derivative" : ""}].txt
set sites {}
set handle [open $sites_file]
while {[gets $handle line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} { continue }
  lappend sites $line
}
close $handle
if {[llength $sites] == 0} { error "spares: no planned sites in $sites_file" }

# Cells by row, so that each site looks only at its own row.
set row_cells {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y 270} {
    dict lappend row_cells $y $inst
  }
}

# The keep-out lets only signals cross it on M6 and M7, as in the routing stage.
set keepout_um [expr {[[$block getDieArea] xMax] / double($dbu) - $keepout_size}]
foreach layer {M6 M7} {
  set_global_routing_region_adjustment [list $keepout_um 0 [expr {$keepout_um + $keepout_size}] $keepout_size] \
    -layer $layer -adjustment 1.0
}
global_route -start_incremental

# SPARES
set removed 0
set island_inputs {}
set island_ties {}
foreach line $sites {
  lassign $line name master_name function island x y orient
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "spares: no cell $master_name for $name" }
  set x2 [expr {$x + [$master getWidth]}]
  set y2 [expr {$y + [$master getHeight]}]
  set kept {}
  set fill {}
  foreach inst [expr {[dict exists $row_cells $y] ? [dict get $row_cells $y] : {}}] {
    set box [$inst getBBox]
    if {[$box xMax] <= $x || [$box xMin] >= $x2} {
      lappend kept $inst
    } elseif {[string match FILLER_* [$inst getName]]} {
      lappend fill $inst
    } else {
      error "spares: $name would overlap [$inst getName] at ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
    }
  }
  foreach inst $fill {
    odb::dbInst_destroy $inst
    incr removed
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [dict get {N R0 FS MX} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict set row_cells $y [linsert $kept end $inst]
  if {$function in {tie_low tie_high}} {
    if {$function eq "tie_low"} { dict lappend island_ties $island $inst }
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} { continue }
    dict lappend island_inputs $island [list $inst [$mterm getName] [expr {($x + $x2) / 2}] [expr {($y + $y2) / 2}]]
  }
}
puts "spares: [llength $sites] cells placed, $removed fill cells taken off"

# TIES
# Each input goes to the nearest tie cell of its island that has room, at most spare_tie_fanout each.
# The inputs of one cell go to different tie cells, because the router joins pins of one net inside a
# cell with M1 that breaks V0.M1.AUX.3 on AOI21x1 and OAI21x1.
foreach island [dict keys $island_inputs] {
  set ties [dict get $island_ties $island]
  set load {}
  foreach tie $ties {
    set net [odb::dbNet_create $block "[$tie getName]_net"]
    [$tie findITerm L] connect $net
    dict set load [$tie getName] 0
  }
  set used {}
  foreach input [dict get $island_inputs $island] {
    lassign $input inst pin x y
    set best {}
    foreach tie $ties {
      if {[dict get $load [$tie getName]] >= $spare_tie_fanout} { continue }
      if {[dict exists $used [$inst getName]] && [$tie getName] in [dict get $used [$inst getName]]} { continue }
      lassign [$tie getLocation] tx ty
      set distance [expr {abs($tx - $x) + abs($ty - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $tie] }
    }
    if {$best eq ""} { error "spares: island $island has no tie cell with room for [$inst getName]/$pin" }
    set tie [lindex $best 1]
    [$inst findITerm $pin] connect [[$tie findITerm L] getNet]
    dict incr load [$tie getName]
    dict lappend used [$inst getName] [$tie getName]
  }
}
global_connect

# No later repair or resizing may use, move or remove a spare or its ties.
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} { continue }
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { $net setDoNotTouch 1 }
  }
}

# FILL
filler_placement $fill_cells
check_placement -verbose

# ROUTING
# Only the tie nets are new. A gcell that straddles the keep-out's edge still lets a clock wire in,
# so the detailed router sees M6 and M7 obstructed there.
global_route -end_incremental
set keepout_blocks {}
foreach layer {M6 M7} {
  lappend keepout_blocks [odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {round($keepout_um * $dbu)}] 0 [[$block getDieArea] xMax] [expr {round($keepout_size * $dbu)}]]
}
detailed_route -output_drc $flow_dir/reports/spares_drc.rpt -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer
foreach obstruction $keepout_blocks { odb::dbObstruction_destroy $obstruction }
check_antennas -report_file $flow_dir/reports/spares_antennas.rpt

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/spares.spef
read_spef $flow_dir/spares.spef
stage_reports spares
