# A metal-only change on the routed layout with spares: pins move between nets, and no cell moves, comes or goes.
# Environment: as for a stage, with STAGE_INPUT the grade's finished database, CHANGE_FILE the
# change description and CHANGE_DIR the folder for its results.
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_root/reports.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
load_settings route
load_settings spares
set change_dir $::env(CHANGE_DIR)
file mkdir $change_dir

proc plain_name {object} { return [string map {\\ {}} [$object getName]] }

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco-metal: no instance $name" }
  return $inst
}

# A spare and its tie net are marked dont-touch, which the edit lifts for the pin that it moves.
proc find_iterm {inst_name pin} {
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco-metal: $inst_name has no pin $pin" }
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
  return $iterm
}

# BASE
set base {}
foreach inst [$block getInsts] {
  dict set base [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# The keep-out lets only signals cross it on M6 and M7, as in the routing stage.
set keepout_um [expr {[[$block getDieArea] xMax] / double($dbu) - $keepout_size}]
foreach layer {M6 M7} {
  set_global_routing_region_adjustment [list $keepout_um 0 [expr {$keepout_um + $keepout_size}] $keepout_size] \
    -layer $layer -adjustment 1.0
}
global_route -start_incremental

# EDITS
# level NAME: the sign-off level that the description was written for, which must come first, because
# the grades' netlists name their nets differently. net NAME: a new net. connect INST PIN NET: the pin leaves its net, a tie included, and joins NET.
# open INST PIN: the pin leaves its net. tie INST PIN: the pin goes to the nearest spare tie-low net with room.
# register OLD SPARE: the function of register OLD moves onto spare flop SPARE, for the proofs' reference.
set touched {}
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

# The pins of one cell go to different tie nets, as in the spare stage.
proc tie_net {target} {
  lassign [$target getLocation] x y
  set taken [lmap iterm [$target getITerms] { expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]} }]
  set best {}
  foreach inst [$::block getInsts] {
    if {![string match spare_i*_tie_low_* [$inst getName]]} { continue }
    set net [[$inst findITerm L] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] - 1 >= $::spare_tie_fanout} { continue }
    if {[$net getName] in $taken} { continue }
    lassign [$inst getLocation] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
  }
  if {$best eq ""} { error "eco-metal: no spare tie net has room" }
  return [lindex $best 1]
}

set handle [open $::env(CHANGE_FILE)]
set count 0
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} { continue }
  set words [regexp -all -inline {\S+} $line]
  if {$count == 0 && [lindex $words 0] ne "level"} { error "eco-metal: the description names no level" }
  switch [lindex $words 0] {
    level {
      if {[lindex $words 1] ne $::env(LEVEL)} {
        error "eco-metal: the description is written for [lindex $words 1], not for $::env(LEVEL)"
      }
    }
    net {
      if {[$block findNet [lindex $words 1]] ne "NULL"} { error "eco-metal: net [lindex $words 1] exists" }
      odb::dbNet_create $block [lindex $words 1]
    }
    connect {
      lassign $words - inst_name pin net_name
      set iterm [find_iterm $inst_name $pin]
      set net [$block findNet $net_name]
      if {$net eq "NULL"} { error "eco-metal: no net $net_name" }
      $net setDoNotTouch 0
      touch [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      touch $net
    }
    open {
      lassign $words - inst_name pin
      set iterm [find_iterm $inst_name $pin]
      touch [$iterm getNet]
      $iterm disconnect
    }
    tie {
      lassign $words - inst_name pin
      set iterm [find_iterm $inst_name $pin]
      touch [$iterm getNet]
      $iterm disconnect
      set net [tie_net [find_inst $inst_name]]
      $net setDoNotTouch 0
      $iterm connect $net
      touch $net
      puts "eco-metal: $inst_name/$pin tied to [$net getName]"
    }
    register {
      # The register's function moves onto the spare flop, which the connect lines wire.
      lassign $words - register spare
      if {![[[find_inst $register] getMaster] isSequential] || ![[[find_inst $spare] getMaster] isSequential]} {
        error "eco-metal: register $register or $spare is not a flop"
      }
    }
    default { error "eco-metal: unknown edit: $line" }
  }
  incr count
}
close $handle
puts "eco-metal: [expr {$count - 1}] edits, [dict size $touched] nets touched"

# Spares keep their mark, whether a change used them or not.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# ROUTING
# Only the touched nets lose their wires. A gcell that straddles the keep-out's edge still lets a clock
# wire in, so the detailed router sees M6 and M7 obstructed there.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
set keepout_blocks {}
foreach layer {M6 M7} {
  lappend keepout_blocks [odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {round($keepout_um * $dbu)}] 0 [[$block getDieArea] xMax] [expr {round($keepout_size * $dbu)}]]
}

# Where the router leaves a violation, the nets of every cell within eco_reroute_margin of it lose their
# wires too, so that a crowded pin gets tracks back. The base layers do not change.
set eco_reroute_margin 1.5
for {set round 1} {1} {incr round} {
  detailed_route -output_drc $change_dir/drc.rpt -bottom_routing_layer M1 -top_routing_layer M7
  set boxes {}
  set report {}
  if {[file exists $change_dir/drc.rpt]} {
    set handle [open $change_dir/drc.rpt]
    set report [read $handle]
    close $handle
  }
  foreach {- x1 y1 x2 y2} [regexp -all -inline {bbox = \( ([-\d.]+), ([-\d.]+) \) - \( ([-\d.]+), ([-\d.]+) \)} $report] {
    lappend boxes [lmap value [list [expr {$x1 - $eco_reroute_margin}] [expr {$y1 - $eco_reroute_margin}] \
      [expr {$x2 + $eco_reroute_margin}] [expr {$y2 + $eco_reroute_margin}]] {expr {round($value * $dbu)}}]
  }
  puts "eco-metal: routing round $round leaves [llength $boxes] violations"
  if {[llength $boxes] == 0 || $round == 3} { break }
  global_route -start_incremental
  set rerouted 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set near 0
    foreach area $boxes {
      lassign $area x1 y1 x2 y2
      if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} { set near 1; break }
    }
    if {!$near} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} { continue }
      odb::dbWire_destroy [$net getWire]
      dict set touched [$net getName] $net
      incr rerouted
    }
  }
  global_route -end_incremental
  puts "eco-metal: $rerouted more nets lose their wires"
}
foreach obstruction $keepout_blocks { odb::dbObstruction_destroy $obstruction }
if {[llength $boxes] > 0} { error "eco-metal: [llength $boxes] routing violations left, see $change_dir/drc.rpt" }
check_antennas -report_file $change_dir/antennas.rpt

# BASE LAYERS
# Fill runs again for any gap, and must find none, since no cell came or went.
filler_placement $fill_cells
set changed {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  set name [$inst getName]
  if {![dict exists $base $name]} {
    lappend changed "$name added"
  } elseif {[dict get $base $name] ne $now} {
    lappend changed "$name moved or changed"
  }
  dict unset base $name
}
foreach name [dict keys $base] { lappend changed "$name removed" }
if {[llength $changed] > 0} {
  error "eco-metal: the base layers changed: [llength $changed] cells, first [lindex $changed 0]"
}
puts "eco-metal: base layers unchanged, [llength [$block getInsts]] cells"

# RESULTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $change_dir/$::env(TOP).spef
read_spef $change_dir/$::env(TOP).spef
file mkdir $change_dir/reports
set flow_dir $change_dir
stage_reports eco_metal
write_db $change_dir/$::env(TOP).odb
write_def $change_dir/$::env(TOP).def
write_verilog $change_dir/$::env(TOP).v
write_verilog -include_pwr_gnd $change_dir/$::env(TOP)_power.v
