# ISLANDS
# Seventeen of the 35 centres of a 7 by 5 grid fall into a tile or the keep-out, and the sites beside the
# north tiles then lie up to 33.3 um from a spare, so the derivative takes 8 columns of 5 islands.
set spare_grid {8 5}                ;# columns and rows of islands over the core
