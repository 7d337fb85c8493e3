source $::env(FLOW_SETUP)

set skew_max 30.0                 ;# ps, core_clk at SS, over the registers
set latency_max 300.0             ;# ps, core_clk at SS, every sink
set sram_lead 60.0                ;# ps, SRAM pins aimed ahead of the registers' mean
set sram_window 35.0              ;# ps, either side of that aim
set clock_name core_clk

# PARASITICS
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "SPEF $::env(CLOCK_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set_propagated_clock [all_clocks]

# SINKS
# Every register and SRAM clock pin is a leaf of the tree. A clock gate's own
# pin is an inner node, and its registers count instead.
set clock [get_clocks $clock_name]
set registers {}
set srams {}
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
  set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
  if {[string match ICG* [$master getName]]} { continue }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival]} {
    puts "check-clock: FAIL  no arrival at [get_full_name $pin]"
    exit 1
  }
  if {[$master isBlock]} {
    lappend srams [list $arrival [get_full_name $pin]]
  } else {
    lappend registers [list $arrival [get_full_name $pin]]
  }
}
if {[llength $registers] == 0} {
  puts "check-clock: FAIL  no $clock_name registers found"
  exit 1
}

proc spread {sinks} {
  set sorted [lsort -real -index 0 $sinks]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

# FIGURES
puts "check-clock: [file tail $::env(STAGE_INPUT)], $parasitics, corner $::env(CORNERS)"
lassign [spread $registers] low high
puts [format "check-clock: registers %6d  latency %6.1f to %6.1f ps, skew %5.1f ps" \
  [llength $registers] [lindex $low 0] [lindex $high 0] [expr {[lindex $high 0] - [lindex $low 0]}]]
if {[llength $srams] > 0} {
  lassign [spread $srams] sram_low sram_high
  puts [format "check-clock: SRAMs     %6d  latency %6.1f to %6.1f ps" \
    [llength $srams] [lindex $sram_low 0] [lindex $sram_high 0]]
}
lassign [spread $registers] low high
set skew [expr {[lindex $high 0] - [lindex $low 0]}]
puts "check-clock: earliest register [lindex $low 1], latest [lindex $high 1]"
lassign [spread [concat $registers $srams]] low high
set latency [lindex $high 0]
report_clock_skew -clock $clock_name -setup

# The SRAM pins are clocked early on purpose, for hold into their inputs, so
# they are held to their own aim instead of the registers' skew.
set total 0.0
foreach sink $registers { set total [expr {$total + [lindex $sink 0]}] }
set aim [expr {$total / [llength $registers] - $sram_lead}]
set sram_offset 0.0
foreach sink $srams {
  set offset [expr {abs([lindex $sink 0] - $aim)}]
  if {$offset > $sram_offset} { set sram_offset $offset }
}

set failed 0
foreach {figure value limit} [list "register skew" $skew $skew_max "insertion delay" $latency $latency_max \
    "SRAM offset from aim" $sram_offset $sram_window] {
  set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr failed }
  puts [format "check-clock: %s  %s %.1f ps (at most %.0f ps)" $verdict $figure $value $limit]
}
if {[llength $srams] != 8} {
  puts "check-clock: FAIL  [llength $srams] SRAM clock pins on $clock_name, expected 8"
  incr failed
}
exit [expr {$failed > 0}]
