# Timing, area and flavour figures of a stage, into reports/STAGE_*.txt.
proc stage_reports {stage} {
  set directory $::flow_dir/reports
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $directory/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $directory/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $directory/${stage}_electrical.txt

  set cells 0
  set flavours {L 0 SL 0 R 0}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { continue }
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} { continue }
    incr cells
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour]} { dict incr flavours $flavour }
  }
  set summary [open $directory/${stage}_summary.txt w]
  puts $summary [format "setup wns       %10.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $summary [format "setup tns       %10.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $summary [format "hold wns        %10.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $summary [format "placed cells    %10d" $cells]
  dict for {flavour count} $flavours {
    puts $summary [format "%-4s cells      %10d  %5.1f %%" $flavour $count [expr {100.0 * $count / max(1, $cells)}]]
  }
  if {[info exists ::clock_tree_built]} {
    foreach clock [all_clocks] {
      lassign [clock_spread $clock] count low mean high
      puts $summary [format "%-9s sinks %6d  latency %6.1f to %6.1f ps, mean %6.1f, spread %6.1f" \
        [get_name $clock] $count $low $high $mean [expr {$high - $low}]]
    }
  }
  close $summary
  report_design_area
}

# Late arrival at the slow corner on the clock pins of a clock's registers,
# clock gates and SRAMs left out.
proc clock_spread {clock} {
  set times {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} { continue }
    lappend times [get_property $pin arrival_max_rise]
  }
  if {[llength $times] == 0} { return {0 0 0 0} }
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] [lindex $times 0] $mean [lindex $times end]]
}
