# SUPPLY
set supply 0.70               ;# V, typical corner of the IR check
set block_power 0.120         ;# W, logic estimate plus eight SRAMs at 3 mW
set sram_power 0.003          ;# W, each SRAM
set rail_drop 0.005           ;# V, share of the 1% budget taken along the rails
set rail_resistance 27.9      ;# ohm/um, M1 and M2 rails in parallel
set row_pitch 0.54            ;# um of rows that each rail feeds

# MESH
set m9_width 1.2
set m9_spacing 1.0
# Each M8 strap lies on a rail of its own net and covers no other rail, so it
# blocks no stack of the other net.
set m8_width 0.24
set m8_pitch 21.6             ;# a multiple of two rows
set m8_offset 10.8            ;# to the ground rail under the first set
set m8_spacing [expr {5 * 0.27 - 0.24}]
set stack_cut_pitch 0.114     ;# keeps the V6 and V8 arrays at the deck's spacing
