# OUTLINE
# The derivative's core follows from the outline formula at 65% for the patched copy's netlist at 889 ps
# (9,581.3 um2 of cells with scan flops counted), rounded to an even number of rows, because with the
# 2.16 um margin only an even row count makes the die exactly 3:2. It is held so that a later netlist
# fills it.
set utilization 0.65
set frozen_core {190.890 125.820}

# SRAM TILES
# Between an SRAM halo and the centre line the height leaves 18 um, too little for a slice's two bands,
# so the tiles stand in the corners and the slices beside them.
set tile_arrangement corners
