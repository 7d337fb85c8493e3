# Static IR drop of a saved stage, for the stack pitch. The SRAMs count at
# their set power, the logic at the default activity of the constraints' clock.
load_settings pdn
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set_power_activity -global -activity 0.1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $sram_power
  }
}
report_power -corner $ir_corner > $flow_dir/reports/ir_power.txt

set report [open $flow_dir/reports/ir.txt w]
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}] -corner $ir_corner
  with_output_to_variable result {
    analyze_power_grid -net $net -corner $ir_corner -source_type STRAPS -voltage_file $flow_dir/reports/ir_$net.csv
  }
  puts $report $result
}
close $report
