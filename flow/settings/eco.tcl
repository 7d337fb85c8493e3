# REPAIR
# The routing stage leaves the worst paths just above its own margins by the
# global-route estimate, and extraction then moves them by a few picoseconds.
# The ECO round aims higher on both, which keeps the sign-off's setup and hold
# at release 1.1's level or better with a few more SLVT cells and hold buffers.
set eco_setup_margin 125     ;# ps
set eco_hold_margin 10       ;# ps

# DRC MARKERS
# Boxes in um around the V0.M1.AUX.3 markers of the sign-off DRC on the layout
# of release 1.2, at the places of their cells before this round.
set marker_boxes {
  {116.925 97.865 116.943 97.883}
  {155.628 92.736 155.646 92.754}
  {98.280 36.576 98.298 36.594 flip}
}

# OUTBOUND FIFO CROSSING
set crossing_floor 580.0      ;# ps, release 1.1 had 577 ps
