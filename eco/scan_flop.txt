level krakow_thp

# SCAN FLOP
# spare_i09_flop_1 joins chain 3 between regressor_q[7][0] and regressor_q[7][1] of pair 1's second slice.
# Its D stays tied, so it changes no function, and the chain grows from 1,000 to 1,001 flops.
net eco_scan_flop_3
connect spare_i09_flop_1 SI _007518_
connect spare_i09_flop_1 SE net301
connect spare_i09_flop_1 CLK clknet_leaf_5__016290_
connect spare_i09_flop_1 QN eco_scan_flop_3
connect u_dsp.pair\[1\].u_slice1.regressor_q\[7\]\[1\]$_DFF_P_ SI eco_scan_flop_3
