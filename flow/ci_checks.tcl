# Checks of the placed design for continuous integration. Each failure is
# counted, and any failure ends the run with an error after the reports.
load_settings scan
set failures {}

# CONSTRAINTS
# The timer's own warnings of the first update come first; only its findings count.
estimate_parasitics -placement
report_worst_slack -max > $flow_dir/reports/ci_slack.txt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $flow_dir/reports/ci_setup.txt
set handle [open $flow_dir/reports/ci_setup.txt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^Warning: There (is|are) } $line]} { lappend failures [string range $line 9 end] }
}
close $handle

# MACROS
# Every macro is placed and fixed, and no cell overlaps another.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is [$inst getPlacementStatus]"
  }
}
if {[catch {check_placement -verbose -report_file_name $flow_dir/reports/ci_placement.txt} message]} {
  lappend failures "illegal placement: $message"
}

# SUPPLIES
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $flow_dir/reports/ci_grid_$net.txt} message]} {
    lappend failures "supply $net: $message"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
    }
  }
}

# OUTPUTS
write_def $flow_dir/placed.def
write_verilog $flow_dir/placed.v

# The equivalence check compares the functional ports alone, so its copy of
# the netlist leaves the scan outputs out.
foreach bterm [$block getBTerms] {
  if {[string match "$scan_output\\\[*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $flow_dir/placed_equiv.v

if {[llength $failures] > 0} {
  foreach failure $failures { puts "ci-place: $failure" }
  error "ci-place: [llength $failures] checks failed"
}
puts "ci-place: constraints, macros and supplies pass"
