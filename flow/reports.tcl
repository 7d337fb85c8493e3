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
  close $summary
  report_design_area
}
