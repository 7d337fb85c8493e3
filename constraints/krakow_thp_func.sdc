# SPEED GRADE
# The grade sets core_clk's period in ps through CORE_CLK_PERIOD: 889 for the 1.125 GHz grade, 714 for the
# 1.4 GHz one. Nothing else in the constraints differs between the grades.
source [file join [file dirname [info script]] krakow_thp_grade.sdc]

# CLOCKS
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
create_clock -name mgmt_clk -period 4000 [get_ports mgmt_clk]

# TEST CONTROL
# Scan shift is off in functional operation, which also leaves every clock gate to its enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] krakow_thp_common.sdc]

# SCAN PORTS
# The scan ports are idle in functional operation. They keep the quarter of the period that they have in shift,
# so that no port is left unconstrained.
set core_scan_budget [expr {0.25 * [get_property [get_clocks core_clk] period]}]
set_input_delay {*}$core_reference -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_reference -min 0 $core_scan_inputs
set_output_delay {*}$core_reference -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs

set mgmt_scan_budget [expr {0.25 * [get_property [get_clocks mgmt_clk] period]}]
set_input_delay {*}$mgmt_reference -max $mgmt_scan_budget $mgmt_scan_inputs
set_input_delay {*}$mgmt_reference -min 0 $mgmt_scan_inputs
set_output_delay {*}$mgmt_reference -max $mgmt_scan_budget $mgmt_scan_outputs
set_output_delay {*}$mgmt_reference -min 0 $mgmt_scan_outputs
