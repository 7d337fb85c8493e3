# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set sram_clock_gate ICGx5_ASAP7_75t_SL  ;# drives the 25 fF clock pin of one SRAM
set sram_gate_delay 45        ;# ps, that gate into the SRAM pin at SS
set sram_wire_delay 0.4       ;# ps per um from the tree net's driver to the SRAM
set sram_reach 110            ;# um, farthest driver that an SRAM may hang on
set sram_direct_reach 30      ;# um, farthest driver that a gate joins without a tap buffer
set sram_tap_buffer BUFx4_ASAP7_75t_SL
set sram_tap_delay 15         ;# ps, that buffer and its branch
set sram_tap_stagger 0.0      ;# um, rows between the tap buffers at one driver, in turn below, at and above it
set sram_candidates 12        ;# choices timed with each SRAM's gate joined
set sram_clock_lead 60        ;# ps, SRAMs clocked ahead of the registers, for hold into their pins
set cluster_size 24
set cluster_diameter 40
set clock_skew_target 30      ;# ps, core_clk at SS
set clock_latency_target 300  ;# ps, core_clk at SS
set clock_skew_bound 20       ;# ps, what the tree is built to, leaving room for routing

# REPAIR
set hold_margin 5             ;# ps, for the crosstalk and extraction still to come
set setup_margin 110          ;# ps, kept in hand for extraction and the sign-off timer
set shift_hold_margin 10      ;# ps, shift mode, repaired once before routing
