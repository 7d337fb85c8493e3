load_settings cts

proc plain_name {object} { return [string map {\\ {}} [$object getName]] }

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# SRAM CLOCKS
# Each SRAM is clocked through a gate of its own, which the tree builder would
# balance as a register leaf and so clock the macro late. The gates leave the
# net for the build and join the tree net after it that brings the macro pin
# nearest its aim.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked] && [[$iterm getMTerm] getName] ne "clk"} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
      puts "cts: ERROR [plain_name $inst] clock pin is not driven by a clock gate"
      exit 1
    }
    set gate [$driver getInst]
    set gate_clock [$gate findITerm CLK]
    lappend sram_clocks [list $iterm $gate [$gate_clock getNet]]
    $gate_clock disconnect
  }
}

# TREE
set cts_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter]
stage_hook cts
clock_tree_synthesis {*}$cts_options

# The nets of a tree are found from its root through the buffers that the
# builder added; a leaf net drives register clock pins.
proc tree_nets {root} {
  set nets {}
  set pending [list $root]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} { continue }
    dict set seen [$net getId] 1
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && ![$master isBlock] && ![regexp {^ICG} [$master getName]]} {
        lappend sinks $iterm
      } elseif {[regexp {^BUF} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
    lappend nets [list $net $sinks]
  }
  return $nets
}

proc late_arrival {iterm} { return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise] }

# Each SRAM's gate sits at the macro's clock pin and takes the tree net that
# brings the pin closest to the registers' mean arrival, less the set lead. A
# net farther than the direct reach feeds the gate through a tap buffer at the
# net's driver, so that the long branch loads the buffer and not the tree,
# whose skew it would otherwise spoil. The choices are ranked by a rough delay
# and the best few are timed with the gate joined, because the tree's levels
# lie 20 to 40 ps apart.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set sram_count 0
foreach entry $sram_clocks {
  lassign $entry iterm gate root
  lassign [$iterm getAvgXY] found x y
  $gate swapMaster [$db findMaster $sram_clock_gate]
  $gate setLocation [expr {round($x)}] [expr {round($y)}]
  $gate setPlacementStatus PLACED
  set gate_clock [$gate findITerm CLK]

  set nets [tree_nets $root]
  set arrivals {}
  foreach item $nets {
    foreach sink [lindex $item 1] { lappend arrivals [late_arrival $sink] }
  }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / max(1, [llength $arrivals]) - $sram_clock_lead}]

  set choices {}
  foreach item $nets {
    set net [lindex $item 0]
    set driver [net_driver $net]
    if {$driver eq ""} { continue }
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
    if {$distance > $sram_reach} { continue }
    set rough [expr {[late_arrival $driver] + $sram_gate_delay + $sram_wire_delay * $distance}]
    if {$distance <= $sram_direct_reach} {
      lappend choices [list [expr {abs($rough - $target)}] $net $distance 0 $driver_x $driver_y]
    }
    set rough [expr {$rough + $sram_tap_delay}]
    lappend choices [list [expr {abs($rough - $target)}] $net $distance 1 $driver_x $driver_y]
  }
  if {[llength $choices] == 0} {
    puts "cts: ERROR no tree net within $sram_reach um of [plain_name [$iterm getInst]]"
    exit 1
  }

  set name "sram_clock_tap_[incr sram_count]"
  set tap_offset [expr {round((($sram_count % 3) - 1) * $sram_tap_stagger * $dbu)}]
  set tap [odb::dbInst_create $block [$db findMaster $sram_tap_buffer] $name]
  set branch [odb::dbNet_create $block "${name}_net"]
  [$tap findITerm Y] connect $branch
  set best ""
  foreach choice [lrange [lsort -real -index 0 $choices] 0 [expr {$sram_candidates - 1}]] {
    lassign $choice rough net distance tapped driver_x driver_y
    if {$tapped} {
      $tap setLocation [expr {round($driver_x)}] [expr {round($driver_y) + $tap_offset}]
      $tap setPlacementStatus PLACED
      [$tap findITerm A] connect $net
      $gate_clock connect $branch
    } else {
      $gate_clock connect $net
    }
    estimate_parasitics -placement
    set error [expr {abs([late_arrival $iterm] - $target)}]
    $gate_clock disconnect
    [$tap findITerm A] disconnect
    if {$best eq "" || $error < [lindex $best 0]} { set best [list $error {*}[lrange $choice 1 end]] }
  }
  lassign $best error net distance tapped driver_x driver_y
  if {$tapped} {
    $tap setLocation [expr {round($driver_x)}] [expr {round($driver_y) + $tap_offset}]
    $tap setPlacementStatus PLACED
    [$tap findITerm A] connect $net
    $gate_clock connect $branch
  } else {
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $branch
    $gate_clock connect $net
  }
  puts [format "cts: %s gated from %s%s, %.1f um from its driver, aimed at %.1f ps, %.1f ps off" \
    [plain_name [$iterm getInst]] [plain_name $net] [expr {$tapped ? " through a tap buffer" : ""}] \
    $distance $target $error]
}
estimate_parasitics -placement

# SCAN CHAINS BY CLOCK LEAF
source $flow_root/scan.tcl
scan_stitch 1

detailed_placement
estimate_parasitics -placement
foreach entry $sram_clocks {
  lassign $entry iterm
  puts [format "cts: %s clock at %.1f ps" [plain_name [$iterm getInst]] [late_arrival $iterm]]
}

# CONSTRAINTS AFTER THE TREE
# Port delays count from the mean arrival at the registers once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_connect
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew -setup > $flow_dir/reports/cts_skew.txt
report_clock_skew -hold >> $flow_dir/reports/cts_skew.txt
report_clock_latency > $flow_dir/reports/cts_latency.txt
stage_reports cts
