# SUPPLY
set supply 0.70               ;# V, nominal supply that the IR analysis applies to the SS corner's power
set block_power 0.120         ;# W, logic estimate plus eight SRAMs at 3 mW
set sram_power 0.003          ;# W, each SRAM
set ir_corner ss              ;# the corner whose cell power the IR analysis takes
set rail_drop 0.0025          ;# V, along the rails, about 36% of the block's 1% share (7.0 mV)
set rail_resistance 27.9      ;# ohm/um, M1 and M2 rails in parallel
set row_pitch 0.54            ;# um of rows that each rail feeds
set rail_basis core            ;# core: the block's power over the core; rows: the cells' power over the rows

# MESH
# A stack is as wide as its M9 strap on every layer, and the deck allows M7
# no more than 0.64 um across its direction.
set m9_width 0.6
set m9_spacing 1.0
# The M8 straps run along the middle of a row, where no stack lands, and are
# thin enough to keep the deck's spacing to the stacks on the rails beside them.
set m8_width 0.08
set m8_pitch 21.6             ;# a multiple of two rows
set m8_offset 10.935          ;# centre of the first ground strap, mid-row
set m8_spacing [expr {2.7 - 0.08}]
set keepout_clearance 0.6     ;# um, over the 0.5 um M9 spacing of a wide strap on a long run, which pdngen cuts at
set stack_cut_pitch 0.130     ;# V6 and V8 at the deck's spacing; M5 and M7 pads no even multiple of their widths
