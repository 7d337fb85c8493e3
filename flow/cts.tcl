source $flow_root/settings/cts.tcl

proc plain_name {object} { return [string map {\\ {}} [$object getName]] }

# SRAM CLOCKS
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the registers. Their clock pins leave the net for the build and join
# the nearest leaf of the register tree after it.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked] && [[$iterm getMTerm] getName] ne "clk"} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    lappend sram_clocks [list $iterm $net]
    $iterm disconnect
  }
}

# TREE
set cts_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter]
stage_hook cts
clock_tree_synthesis {*}$cts_options

# The leaf nets of a tree are found from its root through the buffers that
# the builder added.
proc tree_leaves {root} {
  set leaves {}
  set pending [list $root]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} { continue }
    dict set seen [$net getId] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && ![$master isBlock] && ![regexp {^ICG} [$master getName]]} {
        incr sinks
      } elseif {[regexp {^BUF} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
    if {$sinks > 0} { lappend leaves $net }
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
  }
  return {}
}

set sram_count 0
foreach entry $sram_clocks {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf [tree_leaves $root] {
    set place [net_driver_location $leaf]
    if {$place eq ""} { continue }
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} { set best $root }
  # A buffer of its own at the pin keeps the SRAM's load and wire off the leaf.
  set name "sram_clock_buffer_[incr sram_count]"
  set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] $name]
  set branch [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $branch
  $iterm connect $branch
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on %s, %.1f um from its driver" [plain_name [$iterm getInst]] [plain_name $best] \
    [expr {$best_distance / double($dbu)}]]
}

# CONSTRAINTS AFTER THE TREE
# Port delays count from the mean arrival at the registers once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew -setup > $flow_dir/reports/cts_skew.txt
report_clock_skew -hold >> $flow_dir/reports/cts_skew.txt
report_clock_latency > $flow_dir/reports/cts_latency.txt
stage_reports cts
