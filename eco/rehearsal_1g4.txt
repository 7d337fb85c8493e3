# A change of no function on the 1.4 GHz grade, which proves the metal-only stage there.
level krakow_thp_1g4

# BUFFER
# The inverter output that carries index_start_q[7] goes out to the BUFx4f of island 17, 20 um from its driver,
# and on to its two loads.
net eco_rehearsal_index_start_7
connect spare_i17_buf4_0 A _051130_
connect _086577_ B1 eco_rehearsal_index_start_7
connect _086552_ A3 eco_rehearsal_index_start_7
connect spare_i17_buf4_0 Y eco_rehearsal_index_start_7

# REGISTER
# capture_start_q moves onto the SLVT flop of island 24 with its place in scan chain 8, between drain_q[1] and
# u_renorm.remainder_q[0], and the flop that it leaves keeps its inputs tied low.
register u_dsp.u_sequencer.capture_start_q$_DFF_P_ spare_i24_flop_fast_0
connect spare_i24_flop_fast_0 D _051081_
connect spare_i24_flop_fast_0 SI _015032_
connect spare_i24_flop_fast_0 SE net253
connect spare_i24_flop_fast_0 CLK clknet_leaf_107_core_clk
open u_dsp.u_sequencer.capture_start_q$_DFF_P_ QN
connect spare_i24_flop_fast_0 QN _015462_
tie u_dsp.u_sequencer.capture_start_q$_DFF_P_ D
tie u_dsp.u_sequencer.capture_start_q$_DFF_P_ SI
tie u_dsp.u_sequencer.capture_start_q$_DFF_P_ SE
tie u_dsp.u_sequencer.capture_start_q$_DFF_P_ CLK
