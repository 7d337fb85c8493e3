# SLICE COLUMNS
set slice_pattern {*u_slice*}         ;# mac_slice instances, by the path before the register
set column_order {tap_q accumulator_q regressor_q}
set column_bands {{regressor_q} {tap_q accumulator_q}} ;# each group a band of its own, from the SRAMs inwards
set packed_width {tap_q 24}           ;# packed arrays: word and bit share one index
set bit_rows 2                        ;# rows from one bit of a column to the next
set column_pitch 2.16                 ;# a flop and room beside it for its mux and adder cells
set band_gap 0.54                     ;# rows left between two bands of one slice
set slice_gap 4.32                    ;# between the slices of one pair
set tile_gap 1.08                     ;# between the SRAM halo and the first band
set centre_gap 0.54                   ;# kept free on each side of the die centre line
set slice_arrangement between         ;# between: slices between the SRAMs and the centre line; stack: beside the tile
