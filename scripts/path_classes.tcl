source $::env(FLOW_SETUP)

# PARASITICS
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
  read_spef $::env(CLASS_SPEF)
  set parasitics "SPEF $::env(CLASS_SPEF)"
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate, ideal clocks"
}

# CLASSES
# The first pattern that an endpoint's or startpoint's name matches gives its class.
set classes {
  ports           {^(ffe_|mgmt_in_|mgmt_out_|scan_|core_rst_n|mgmt_rst_n)[^./]*$}
  crossings       {^u_(inbound|outbound)_fifo|^u_(core|mgmt)_reset\.u_(request|notice)_sync}
  lock_search     {^u_dsp\.u_capture\.g_pair\[[0-9]+\]\.u_training\.}
  capture         {^u_dsp\.u_capture\.}
  slice_datapath  {^u_dsp\.pair\[[0-9]+\]\.u_slice[01]\.}
  error_unit      {^u_dsp\.pair\[[0-9]+\]\.u_error\.}
  replica_loop    {^u_dsp\.pair\[[0-9]+\]\.u_replica\.}
  sram_pins       {^u_dsp\.pair\[[0-9]+\]\.u_[a-z]+_ram\.}
  sram_staging    {^u_dsp\.pair\[[0-9]+\]\.(gather_lane|[a-z_]+_q)}
  sequencer       {^u_dsp\.u_sequencer\.}
  renormalizer    {^u_renorm\.}
  packets         {^u_(packet_rx|packet_tx|command|mgmt_link)\.}
}
proc path_class {name} {
  foreach {class pattern} $::classes {
    if {[regexp $pattern $name]} { return $class }
  }
  return other
}

# WORST PATH OF EACH ENDPOINT
set limit [expr {[info exists ::env(CLASS_SLACK)] ? $::env(CLASS_SLACK) : 300}]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit]
set report [open $::env(CLASS_REPORT) w]
puts $report "Setup by class at SS ($parasitics), endpoints with less than $limit ps"
set counts {}
set worst {}
foreach path $paths {
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set class [path_class $end]
  if {$class eq "other"} { set class [path_class $start] }
  dict incr counts $class
  set slack [get_property $path slack]
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    set depth [expr {([llength [get_property $path points]] - 2) / 2}]
    dict set worst $class [list $slack $depth "$start -> $end"]
  }
}
puts $report [format "%-15s %9s %9s %6s  %s" class endpoints worst_ps cells worst_path]
foreach {class pattern} [concat $classes {other {}}] {
  if {![dict exists $worst $class]} {
    puts $report [format "%-15s %9d %9s %6s  %s" $class 0 - - "none below $limit ps"]
    continue
  }
  lassign [dict get $worst $class] slack depth path
  puts $report [format "%-15s %9d %9.1f %6d  %s" $class [dict get $counts $class] $slack $depth $path]
}

# SYNCHRONIZERS
# The slack from each first stage to its second is the time left for the first stage to resolve.
set resolution {}
foreach pin [get_pins -hierarchical *sync.stage2_q*/D] {
  set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
  if {$path ne ""} { lappend resolution [list [get_property $path slack] [get_full_name $pin]] }
}
if {[llength $resolution] == 0} { error "no synchronizer second stage found" }
set resolution [lsort -real -index 0 $resolution]
puts $report [format "%-15s %9d %9.1f %6s  %s (resolution time after the first stage)" synchronizers \
  [llength $resolution] {*}[lindex $resolution 0 0] 1 [lindex $resolution 0 1]]
close $report
puts "check-paths: pass  [llength $paths] endpoints in $::env(CLASS_REPORT)"
