# SPEED GRADE
# The grade's core_clk period still bounds the crossings and resets in shift (see the common constraints).
source [file join [file dirname [info script]] krakow_thp_grade.sdc]

# CLOCKS
# The tester drives both clocks in phase from one source during shift, so they are timed together here.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]

source [file join [file dirname [info script]] krakow_thp_common.sdc]

# SCAN ENABLE
set_input_delay {*}$core_reference -max 2500 [get_ports scan_en]
set_input_delay {*}$core_reference -min 0 [get_ports scan_en]
set_input_delay {*}$mgmt_reference -max 2500 -add_delay [get_ports scan_en]
set_input_delay {*}$mgmt_reference -min 0 -add_delay [get_ports scan_en]

# SCAN CHAINS
set_input_delay {*}$core_reference -max 2500 $core_scan_inputs
set_input_delay {*}$core_reference -min 0 $core_scan_inputs
set_output_delay {*}$core_reference -max 2500 $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs

set_input_delay {*}$mgmt_reference -max 2500 $mgmt_scan_inputs
set_input_delay {*}$mgmt_reference -min 0 $mgmt_scan_inputs
set_output_delay {*}$mgmt_reference -max 2500 $mgmt_scan_outputs
set_output_delay {*}$mgmt_reference -min 0 $mgmt_scan_outputs
