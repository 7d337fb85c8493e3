# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set sram_clock_buffer BUFx8_ASAP7_75t_L   ;# drives the 25 fF clock pin of one SRAM
set cluster_size 24
set cluster_diameter 40
set clock_skew_target 30      ;# ps, core_clk at SS
set clock_latency_target 300  ;# ps, core_clk at SS

# REPAIR
set hold_margin 5             ;# ps, for the crosstalk and extraction still to come
