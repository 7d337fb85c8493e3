# The LOCK's answer follows the pairs of its mask, on the 1.125 GHz grade (Krakow-THP design review, finding L6).
# In LOCK_WAIT the result and detail logic reads "a pair of the mask is unsettled" in place of the aborted flag.
# Every other state, and the flag's own register and scan path, keep the flag.
level krakow_thp

# LOCK_WAIT DECODE
# _018839_ is state_q != LOCK_WAIT, which the capture control's abort logic already decodes.
net eco_lock_wait
connect spare_i17_inv1_0 A _018839_
connect spare_i17_inv1_0 Y eco_lock_wait

# ABORTED SELECT
# _023917_ is aborted_q, and _052941_ is a pair of the mask neither locked nor failed (the capture control's
# OR of mask and unsettled state per pair).
net eco_lock_aborted
connect spare_i17_ao22_0 A1 _018839_
connect spare_i17_ao22_0 A2 _023917_
connect spare_i17_ao22_0 B1 eco_lock_wait
connect spare_i17_ao22_0 B2 _052941_
connect spare_i17_ao22_0 Y eco_lock_aborted

net eco_lock_aborted_n
connect spare_i17_aoi22_0 A1 _018839_
connect spare_i17_aoi22_0 A2 _023917_
connect spare_i17_aoi22_0 B1 eco_lock_wait
connect spare_i17_aoi22_0 B2 _052941_
connect spare_i17_aoi22_0 Y eco_lock_aborted_n

# RESULT AND DETAIL
# The pins that read the flag in the cones of result_q and detail_q, and in no other register's cone.
connect _060811_ B3 eco_lock_aborted
connect _060849_ A2 eco_lock_aborted
connect _060849_ A3 eco_lock_aborted
connect _060850_ B1 eco_lock_aborted_n
connect _060860_ A3 eco_lock_aborted_n
connect remap3330 A1 eco_lock_aborted_n
