# SRAM CLOCKS
# On the derivative's tree the SRAMs of pairs 0 and 2 find no net early enough within 110 um, and the worst
# SRAM landed 35.6 ps from its aim. As in the 1.4 GHz grade, the gates reach farther through a stronger tap
# buffer, and the tap buffers at one driver stand on rows apart.
set sram_reach 150            ;# um
set sram_tap_buffer BUFx12f_ASAP7_75t_SL
set sram_tap_stagger 2.16     ;# um
