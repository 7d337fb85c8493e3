# SRAM CLOCKS
# The grade's tree leaves the north SRAMs no net early enough within 110 um, and its upper net lies 112 to
# 131 um away. The gates reach that far through a stronger tap buffer, which drives the longer branch.
set sram_reach 150            ;# um
set sram_tap_buffer BUFx12f_ASAP7_75t_SL
# Four such buffers at one driver made the grade's worst IR drop, so they stand on rows apart.
set sram_tap_stagger 2.16     ;# um
