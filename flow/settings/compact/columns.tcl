# SLICE COLUMNS
set slice_arrangement stack           ;# a pair's two slices one above the other, beside its tile
