load_settings floorplan
load_settings handoff

set top $::env(TOP)
set work_dir $flow_dir/handoff
file mkdir $work_dir

switch $::env(HANDOFF_STEP) {
  sdc {
    # CONSTRAINTS
    # The reference register is chosen on the extracted layout, so the SPEF goes
    # in first. It is read again after the constraints, whose loads it must follow.
    set mode $::env(HANDOFF_MODE)
    read_spef $::env(LAYOUT_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    read_spef $::env(LAYOUT_SPEF)

    set figures [open $work_dir/${mode}_figures.txt w]
    foreach corner $corners {
      puts $figures [format "slack %s setup %.3f hold %.3f" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
    }
    # The FFE inputs' own margins, since the top level times its equalizer wiring against them.
    set ffe_ports [get_ports {ffe_sample* ffe_valid*}]
    foreach corner $corners {
      set setup [find_timing_paths -from $ffe_ports -path_delay max -scene $corner]
      set hold [find_timing_paths -from $ffe_ports -path_delay min -scene $corner]
      puts $figures [format "ffe %s setup %s hold %s" $corner [sta::format_time [$setup slack] 3] [sta::format_time [$hold slack] 3]]
    }
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set reference [dict get [at_mean_arrival $name] -reference_pin]
      puts -nonewline $figures "reference $name [get_full_name $reference] mean"
      foreach corner $corners { puts -nonewline $figures [format " %s %.1f" $corner [mean_clock_arrival $name $corner]] }
      puts $figures ""
    }
    close $figures

    # The written file names the slow library in each set_driving_cell, which a
    # session at the fast corner alone would not find, so the library goes.
    write_sdc -digits 4 $work_dir/written_$mode.sdc
    set written [open $work_dir/written_$mode.sdc]
    set lines [split [read $written] "\n"]
    close $written
    set standalone [open $work_dir/${top}_$mode.sdc w]
    set view [open $work_dir/view_$mode.sdc w]
    puts $standalone "# Krakow-THP constraints of mode $mode, grade $::grade (core_clk at $::env(CORE_CLK_PERIOD) ps in func),"
    puts $standalone "# written from the signed-off layout with the clock tree built."
    puts $standalone "# Port delays count from the -reference_pin register, the one nearest the mean clock arrival at SS and FF."
    foreach line $lines {
      if {[string match "set_driving_cell *" $line]} {
        regsub { -library \S+} $line {} line
        puts $standalone $line
        continue
      }
      puts $standalone $line
      puts $view $line
    }
    close $standalone
    close $view
  }

  sdc_check {
    # The session has read the written file alone, with no helper sourced.
    set mode $::env(HANDOFF_MODE)
    if {[llength [info commands at_mean_arrival]]} { error "handoff: the helper was loaded while $mode was read" }
    read_spef $::env(LAYOUT_SPEF)

    set figures [open $work_dir/${mode}_figures.txt]
    set report [open $flow_dir/reports/handoff_sdc_$mode.txt w]
    puts $report "corner  setup original  setup standalone  hold original  hold standalone"
    set differ 0
    while {[gets $figures line] >= 0} {
      if {[lindex $line 0] ne "slack"} { continue }
      lassign $line - corner - setup - hold
      set setup_now [worst_slack -max -scene $corner]
      set hold_now [worst_slack -min -scene $corner]
      puts $report [format "%-6s %15.3f %17.3f %14.3f %16.3f" $corner $setup $setup_now $hold $hold_now]
      if {abs($setup_now - $setup) > 0.001 || abs($hold_now - $hold) > 0.001} { incr differ }
    }
    close $figures
    close $report
    if {$differ} { error "handoff: the written $mode constraints give another worst slack at $differ corners" }
  }

  abstract {
    # ABSTRACT
    # The keep-out obstructions only keep the block's own cells and wires out of
    # the corner. The top level places its monitor there, so they are removed
    # here and the abstract shows what the layout really holds over it.
    set die [$block getDieArea]
    set keepout_x1 [expr {[$die xMax] - round($keepout_size * $dbu)}]
    set keepout_y2 [expr {[$die yMin] + round($keepout_size * $dbu)}]
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] >= $keepout_x1 && [$box yMax] <= $keepout_y2} { odb::dbObstruction_destroy $obstruction }
    }
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMin] >= $keepout_x1 && [$box yMax] <= $keepout_y2} { odb::dbBlockage_destroy $blockage }
    }
    write_abstract_lef -bloat_factor $abstract_bloat $work_dir/$top.lef

    # Obstructions of the written abstract, by layer, and the part over the keep-out.
    set x1 [expr {$keepout_x1 / double($dbu)}]
    set y2 [expr {$keepout_y2 / double($dbu)}]
    set counts {}
    set area {}
    set section ""
    set lef [open $work_dir/$top.lef]
    while {[gets $lef line] >= 0} {
      set words [string map {";" ""} $line]
      switch [lindex $words 0] {
        PIN { set section pin }
        OBS { set section obs }
        LAYER { set layer [lindex $words 1] }
        RECT {
          if {$section ne "obs"} { continue }
          lassign [lrange $words 1 4] left bottom right top_edge
          dict incr counts "$layer all"
          if {$right > $x1 && $bottom < $y2} {
            dict incr counts "$layer keepout"
            if {![dict exists $area $layer]} { dict set area $layer 0.0 }
            dict set area $layer [expr {[dict get $area $layer] + ($right - max($left, $x1)) * (min($top_edge, $y2) - $bottom)}]
          }
        }
      }
    }
    close $lef
    set report [open $flow_dir/reports/handoff_abstract.txt w]
    puts $report "layer  obstructions  over keep-out  um2 over keep-out"
    set wrong {}
    foreach layer [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]] {
      dict incr counts "$layer keepout" 0
      if {![dict exists $area $layer]} { dict set area $layer 0.0 }
      set over [dict get $counts "$layer keepout"]
      puts $report [format "%-6s %12d %14d %18.2f" $layer [dict get $counts "$layer all"] $over [dict get $area $layer]]
      if {$over && $layer ni $keepout_layers} { lappend wrong $layer }
    }
    close $report
    if {[llength $wrong]} { error "handoff: the abstract obstructs the keep-out on [join $wrong {, }]" }
  }

  scan {
    # SCAN MAP
    source $flow_root/scan.tcl

    # Each scan input and each flop's QN reach the next SI pin, or the chain's
    # scan output, through buffers and inverters only.
    proc scan_successors {net} {
      set found {}
      set pending [list [list $net 0]]
      set seen {}
      while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net inversions
        if {[dict exists $seen [$net getName]]} { continue }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
          if {[string match "$::scan_output\\\[*" [$bterm getName]]} { lappend found [list port [$bterm getName] $inversions] }
        }
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} { continue }
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst $inversions]
          } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set step [string match INV* $master]
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [list [$output getNet] [expr {$inversions + $step}]]
              }
            }
          }
        }
      }
      return $found
    }

    set map [open $work_dir/${top}_scan.txt w]
    puts $map "# Scan chains of $top, traced in the signed-off layout from each scan input through the SI pins."
    puts $map "# Every flop drives QN alone, so each one inverts. A chain's inversions count its flops and the"
    puts $map "# inverters between scan_in and scan_out, and 'out' tells whether scan_out carries the true or the"
    puts $map "# inverted state of the last flop. Flops are listed in shift order, each with the inversions"
    puts $map "# between scan_in and its own state, so a flop holds scan_in's value where that count is even."
    for {set number 0} {$number <= $mgmt_chain} {incr number} {
      set input "$scan_input\[$number\]"
      set net [[$block findBTerm $input] getNet]
      set flops {}
      set visited {}
      set inversions 0
      while 1 {
        set next [scan_successors $net]
        if {[llength $next] != 1} { error "handoff: chain $number reaches [llength $next] scan inputs after [llength $flops] flops" }
        lassign [lindex $next 0] kind object steps
        incr inversions $steps
        if {$kind eq "port"} { break }
        if {[dict exists $visited [$object getName]]} { error "handoff: chain $number loops at [$object getName]" }
        dict set visited [$object getName] 1
        lappend flops [list $object $inversions]
        incr inversions
        set net [[$object findITerm QN] getNet]
      }
      if {$object ne "$scan_output\[$number\]"} { error "handoff: chain $number ends at $object" }
      set clocks [lsort -unique [lmap flop $flops {clock_source [[[lindex $flop 0] findITerm CLK] getNet]}]]
      set out [expr {($steps + 1) % 2 ? "inverted" : "true"}]
      puts $map [format "chain %d length %d inversions %d scan_in %s scan_out %s clock %s out %s" \
        $number [llength $flops] $inversions $input $object [join $clocks ,] $out]
      set position 0
      foreach flop $flops {
        lassign $flop inst count
        puts $map [format "  %4d %s %s %d" [incr position] [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] $count]
      }
    }
    close $map

    # SLICE COLUMNS
    # The replay script must leave every slice register where the layout has it.
    set before {}
    foreach inst [$block getInsts] { dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]] }
    set slice_site_map $flow_root/slice_sites[expr {$derivative ne "" ? "_$derivative" : ""}].txt
    source $flow_root/slice_replay.tcl
    set moved 0
    foreach inst [$block getInsts] {
      if {[dict get $before [$inst getName]] ne [list {*}[$inst getLocation] [$inst getOrient]]} { incr moved }
    }
    if {$moved} { error "handoff: the site map moves $moved slice registers of the signed-off layout" }
  }

  default { error "handoff: unknown step $::env(HANDOFF_STEP)" }
}
