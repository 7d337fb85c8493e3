# OUTLINE
set utilization 0.53          ;# cells and SRAMs over the core less the keep-out
set aspect_ratio 1.5          ;# width over height
set core_margin 2.16          ;# die edge to core, a multiple of rows and M4 tracks
set keepout_size 30.0         ;# southeast corner, square

# The core was frozen with the RTL, so later RTL changes fill it rather than
# move the outline. Left empty, the core is derived from the utilization above.
set frozen_core {207.90 137.16}

# SRAM TILES
set sram_master fakeram_256x64
set channel_width 17.28       ;# between the two SRAMs of a pair, pin edge to pin edge
set pocket_min 14.0           ;# narrowest row piece that still gets taps
set tile_arrangement quarters   ;# quarters: north tiles on the quarter lines; corners: tiles in the core's corners
set macro_halo_x 1.08         ;# rows kept clear beside each SRAM
set macro_halo_y 2.16         ;# and above and below it
# pair {half edge}; capture goes west of rebuilt in every tile
set tile_places {0 {west north} 1 {west south} 2 {east north} 3 {east south}}

# TAPS
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25.0

# PINS
set pin_pitch 0.576
set pins_west {ffe_sample ffe_valid core_clk core_rst_n}
set pins_north {mgmt_in_data mgmt_in_valid mgmt_in_last mgmt_in_ready mgmt_clk mgmt_rst_n
  mgmt_out_ready mgmt_out_valid mgmt_out_last mgmt_out_data}
set pins_south {scan_en scan_in scan_out}
