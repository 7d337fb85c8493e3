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
# The router also moves the wires of neighbouring nets and clock trunks, whatever their wire type or
# dont-touch mark. The touched nets are therefore routed in a session of their own from the DEF, in which
# every other net is special wiring and stays exactly as it is, and their wires are read back here.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set touched_file $change_dir/touched_nets.txt
set handle [open $touched_file w]
puts $handle [join [dict keys $touched] \n]
close $handle
write_def $change_dir/patched.def

set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
set wiring_script [file join [file dirname $flow_root] scripts eco_wiring.py]
exec $python $wiring_script hold --def $change_dir/patched.def --touched $touched_file \
  --lef $platform/lef/asap7_tech_1x_201209.lef --output $change_dir/held.def >@ stdout

# The routing session keeps the layers and the keep-out of the routing stage.
file delete -force $change_dir/drc.rpt
set route_start [clock seconds]
if {[catch {exec env HELD_DEF=$change_dir/held.def ROUTED_DEF=$change_dir/routed.def \
    [info nameofexecutable] -exit -no_splash -threads $::env(THREADS) $flow_root/eco_route.tcl \
    > $change_dir/eco_route.log 2>@1}]} {
  error "eco-metal: the routing session failed, see $change_dir/eco_route.log"
}
puts "eco-metal: touched nets routed in [expr {[clock seconds] - $route_start}] s"

proc violation_count {report_file} {
  if {![file exists $report_file]} { error "eco-metal: no violation report $report_file" }
  set handle [open $report_file]
  set report [read $handle]
  close $handle
  return [regexp -all {violation type:} $report]
}
set violations [violation_count $change_dir/drc.rpt]
if {$violations > 0} { error "eco-metal: $violations routing violations left, see $change_dir/drc.rpt" }

# READ BACK
# Reads the wires of the given nets from the NETS section of a DEF.
proc load_wiring {def_file nets} {
  set handle [open $def_file]
  while {[gets $handle line] >= 0 && ![string match "NETS *" $line]} {}
  set encoder [odb::dbWireEncoder]
  set net NULL
  set open 0
  set loaded {}
  while {[gets $handle line] >= 0} {
    set last [string match "END NETS*" $line]
    if {$last || [regexp {^    - (\S+)} $line -> name]} {
      if {$open} { $encoder end }
      set open 0
      if {$last} { break }
      set net [expr {[dict exists $nets $name] ? [dict get $nets $name] : "NULL"}]
      continue
    }
    if {$net eq "NULL" || ![regexp {^\s*(?:\+ ROUTED|NEW) (\S+) (.*?)\s*;?\s*$} $line -> layer_name rest]} { continue }
    if {[regexp {MASK|VIRTUAL|STYLE|TAPERRULE|\( \S+ \S+ \S+ \)} $rest]} {
      error "eco-metal: [$net getName]: wiring that the read-back does not take: $line"
    }
    if {!$open} {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      $encoder begin [odb::dbWire_create $net]
      set open 1
      lappend loaded [$net getName]
    }
    set layer [$::tech findLayer $layer_name]
    set rule NULL
    if {![regsub {^TAPER } $rest {} rest] && [$net getNonDefaultRule] ne "NULL"} {
      set rule [[$net getNonDefaultRule] getLayerRule $layer]
    }
    if {$rule eq "NULL"} { $encoder newPath $layer ROUTED } else { $encoder newPath $layer ROUTED $rule }
    set patch [regexp {RECT \( (\S+) (\S+) (\S+) (\S+) \)} $rest -> dx1 dy1 dx2 dy2]
    regsub {RECT \(.*\)} $rest {} rest
    foreach {- point_x point_y} [regexp -all -inline {\( (\S+) (\S+) \)} $rest] {
      if {$point_x ne "*"} { set x $point_x }
      if {$point_y ne "*"} { set y $point_y }
      $encoder addPoint $x $y
    }
    if {$patch} { $encoder addRect $dx1 $dy1 $dx2 $dy2 }
    set via [string trim [regsub -all {\([^)]*\)} $rest {}]]
    if {$via ne ""} {
      if {[$::tech findVia $via] ne "NULL"} {
        $encoder addTechVia [$::tech findVia $via]
      } elseif {[$::block findVia $via] ne "NULL"} {
        $encoder addVia [$::block findVia $via]
      } else {
        error "eco-metal: [$net getName]: unknown via $via"
      }
    }
  }
  close $handle
  return $loaded
}
set loaded [load_wiring $change_dir/routed.def $touched]
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    error "eco-metal: touched net $name has no wires after routing"
  }
}
puts "eco-metal: wires of [llength $loaded] touched nets read back"

# The routing session saw the held nets as plain metal, without the wider spacing of the clock tree's
# rule, so the whole layout is checked again.
drt::check_drc -output_file $change_dir/drc_check.rpt
set violations [violation_count $change_dir/drc_check.rpt]
if {$violations > 0} { error "eco-metal: $violations violations in the whole layout, see $change_dir/drc_check.rpt" }
stage_hook eco_metal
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

# HELD NETS
# Every net that the change did not touch must keep its wiring text exactly.
exec $python $wiring_script compare --base $change_dir/patched.def --result $change_dir/$::env(TOP).def \
  --expect $touched_file --list $change_dir/rewired_nets.txt >@ stdout
