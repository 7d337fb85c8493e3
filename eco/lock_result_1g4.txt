# The LOCK's answer follows the pairs of its mask, on the 1.4 GHz grade (Krakow-THP design review, finding L6).
# In LOCK_WAIT the result and detail logic reads "a pair of the mask is unsettled" in place of the aborted flag.
# Every other state, and the flag's own register and scan path, keep the flag.
level krakow_thp_1g4

# PAIRS SETTLED
# Pairs 3 and 2 are settled when outside the mask or locked or failed. _023294_ and _023291_ are lock_mask_q[3]
# and [2], _000584_ and _000681_ their pairs' lock_state_q[1] inverted, and _053897_ pairs 1 and 0 settled.
net eco_lock_settled_32
connect spare_i17_aoi22_0 A1 _023294_
connect spare_i17_aoi22_0 A2 _000584_
connect spare_i17_aoi22_0 B1 _023291_
connect spare_i17_aoi22_0 B2 _000681_
connect spare_i17_aoi22_0 Y eco_lock_settled_32

net eco_lock_unsettled
connect spare_i17_nand2_0 A eco_lock_settled_32
connect spare_i17_nand2_0 B _053897_
connect spare_i17_nand2_0 Y eco_lock_unsettled

# ABORTED SELECT
# _018899_ is state_q == LOCK_WAIT and _018900_ its inverse; _023302_ is aborted_q.
net eco_lock_aborted
connect spare_i17_ao22_0 A1 _018900_
connect spare_i17_ao22_0 A2 _023302_
connect spare_i17_ao22_0 B1 _018899_
connect spare_i17_ao22_0 B2 eco_lock_unsettled
connect spare_i17_ao22_0 Y eco_lock_aborted

net eco_lock_aborted_n
connect spare_i17_inv1_0 A eco_lock_aborted
connect spare_i17_inv1_0 Y eco_lock_aborted_n

# RESULT AND DETAIL
# The pins that read the flag in the cones of result_q and detail_q, and in no other register's cone.
connect _061148_ B3 eco_lock_aborted
connect _061214_ B2 eco_lock_aborted
connect _061214_ B3 eco_lock_aborted
connect _061202_ A1 eco_lock_aborted_n
connect _061217_ A1 eco_lock_aborted_n
connect _061221_ A3 eco_lock_aborted_n
