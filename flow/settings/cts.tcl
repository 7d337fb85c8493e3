# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set sram_clock_buffer BUFx8_ASAP7_75t_SL  ;# drives the 25 fF clock pin of one SRAM
set cluster_size 24
set cluster_diameter 40
set clock_skew_target 30      ;# ps, core_clk at SS
set clock_latency_target 300  ;# ps, core_clk at SS
set clock_skew_bound 20       ;# ps, what the tree is built to, leaving room for routing

# REPAIR
set hold_margin 5             ;# ps, for the crosstalk and extraction still to come
