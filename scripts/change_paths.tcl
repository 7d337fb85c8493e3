source $::env(FLOW_SETUP)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(CHANGE_SPEF)
set_propagated_clock [all_clocks]

# SPARE OUTPUTS
# Every path that a change made passes through the output of a spare that it took.
set outputs {}
set handle [open $::env(CHANGE_FILE)]
while {[gets $handle line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "connect" && [string match spare_* [lindex $words 1]] && [lindex $words 2] in {Y QN}} {
    lappend outputs "[lindex $words 1]/[lindex $words 2]"
  }
}
close $handle
if {[llength $outputs] == 0} {
  puts "check-change-paths: FAIL  no spare output in $::env(CHANGE_FILE)"
  exit 1
}

# SLACK
set corner $::env(CORNERS)
set failures 0
foreach output $outputs {
  foreach {delay kind} {max setup min hold} {
    set path [lindex [find_timing_paths -through [get_pins $output] -path_delay $delay -group_path_count 1] 0]
    if {$path eq ""} {
      puts "check-change-paths: FAIL  no $kind path through $output"
      incr failures
      continue
    }
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    set verdict [expr {$slack >= 0 ? "pass" : "FAIL"}]
    if {$slack < 0} { incr failures }
    puts [format "check-change-paths: %s  %s at %s through %s: %+.1f ps to %s" $verdict $kind $corner $output $slack $endpoint]
  }
}
if {$failures == 0} { puts "check-change-paths: pass  every path through the change's spares meets setup and hold at $corner" }
exit [expr {$failures > 0}]
