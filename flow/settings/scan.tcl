# SCAN
set scan_enable scan_en
set scan_input scan_in
set scan_output scan_out
set core_clock core_clk
set mgmt_clock mgmt_clk
set core_chains 15            ;# chains 0 to 14
set mgmt_chain 15
set chain_band 5.4            ;# height of the bands that a chain snakes through
# flop swaps, plain to scan
set scan_swaps {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
# synchronizer stages, by the last part of the register name
set sync_first {stage1_q}
set sync_second {stage2_q}
set scan_out_buffer BUFx2_ASAP7_75t_L
set leaf_band 1.08            ;# height of the rows that the flops of one clock leaf snake through
