# UNCERTAINTY
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 120 [get_clocks mgmt_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk mgmt_clk}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical Liberty view only, so its cell delays get twice the usual derate at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# PORT REFERENCES
# Port budgets count from the mean arrival of each clock at its registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set mgmt_reference [at_mean_arrival mgmt_clk]

# Chain 15 holds the mgmt_clk registers, the other chains the core_clk ones.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set mgmt_scan_inputs [get_ports {scan_in[15]}]
set mgmt_scan_outputs [get_ports {scan_out[15]}]

# FFE INPUTS
set_input_delay {*}$core_reference -max 355 [get_ports {ffe_sample[*] ffe_valid[*]}]
set_input_delay {*}$core_reference -min 0 [get_ports {ffe_sample[*] ffe_valid[*]}]

# MANAGEMENT STREAMS
set mgmt_inputs [get_ports {mgmt_in_data[*] mgmt_in_valid mgmt_in_last mgmt_out_ready}]
set mgmt_outputs [get_ports {mgmt_in_ready mgmt_out_data[*] mgmt_out_valid mgmt_out_last}]
set_input_delay {*}$mgmt_reference -max 1800 $mgmt_inputs
set_input_delay {*}$mgmt_reference -min 0 $mgmt_inputs
set_output_delay {*}$mgmt_reference -max 1800 $mgmt_outputs
set_output_delay {*}$mgmt_reference -min 0 $mgmt_outputs

# RESETS
# The resets are asynchronous at the pin. Their input delay of 0 only gives the timer a launch clock, because a
# path from an input without one counts as unconstrained in check_setup.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock mgmt_clk [get_ports mgmt_rst_n]
# Both resets enter two-flop synchronizers, so only their delay is bounded, to one core_clk period of the grade.
set_max_delay $core_clk_period -ignore_clock_latency -from [get_ports {core_rst_n mgmt_rst_n}]
# No hold check on the resets, because a release near the clock edge is taken up by the synchronizer.
set_false_path -hold -from [get_ports {core_rst_n mgmt_rst_n}]

# MGMT_CLK TO CORE_CLK
set core_crossings [get_cells {u_inbound_fifo.write_gray_q* u_inbound_fifo.storage_q* u_outbound_fifo.read_gray_q*
    u_mgmt_reset.u_request_sync.stage2_q*}]
# Gray pointers, inbound FIFO words and the management reset notice into core_clk synchronizers and the word's
# readers. One core_clk period of the grade without the trees keeps the pointer one bit wide and the word settled before it is used.
set_max_delay $core_clk_period -ignore_clock_latency -from $core_crossings -to [get_clocks core_clk]
# No hold check across the crossing, because the clocks have no fixed phase.
set_false_path -hold -from $core_crossings -to [get_clocks core_clk]

# CORE_CLK TO MGMT_CLK
set mgmt_crossings [get_cells {u_outbound_fifo.write_gray_q* u_outbound_fifo.storage_q* u_inbound_fifo.read_gray_q*
    u_core_reset.u_request_sync.stage2_q*}]
# Gray pointers, outbound FIFO words and the core reset notice into mgmt_clk, bounded as in the other direction.
set_max_delay $core_clk_period -ignore_clock_latency -from $mgmt_crossings -to [get_clocks mgmt_clk]
# No hold check across the crossing, because the clocks have no fixed phase.
set_false_path -hold -from $mgmt_crossings -to [get_clocks mgmt_clk]
