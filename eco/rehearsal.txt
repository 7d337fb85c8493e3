# A change of no function on the 1.125 GHz grade, which proves the metal-only stage.
level krakow_thp

# BUFFER
# The QN net of detail_q[0] goes out to the BUFx2 of island 25, 23 um from its driver, and on to its loads.
net eco_rehearsal_detail_0
connect spare_i25_buf2_0 A _000740_
connect _058902_ A eco_rehearsal_detail_0
connect _055481_ B2 eco_rehearsal_detail_0
connect u_command.detail_q\[1\]$_DFFE_PP_ SI eco_rehearsal_detail_0
connect spare_i25_buf2_0 Y eco_rehearsal_detail_0

# REGISTER
# buffer_release_q moves onto the first flop of island 24 with its place in scan chain 11,
# and the flop that it leaves keeps its inputs tied low.
register u_command.buffer_release_q$_DFF_P_ spare_i24_flop_0
connect spare_i24_flop_0 D _051508_
connect spare_i24_flop_0 SI _015521_
connect spare_i24_flop_0 SE net115
connect spare_i24_flop_0 CLK clknet_leaf_123_core_clk
open u_command.buffer_release_q$_DFF_P_ QN
connect spare_i24_flop_0 QN _015602_
tie u_command.buffer_release_q$_DFF_P_ D
tie u_command.buffer_release_q$_DFF_P_ SI
tie u_command.buffer_release_q$_DFF_P_ SE
tie u_command.buffer_release_q$_DFF_P_ CLK
