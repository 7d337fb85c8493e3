# REPAIR
# The routing stage leaves the worst paths just above its own margins by the
# global-route estimate, and extraction then moves them by a few picoseconds.
# The ECO round aims higher on both, which keeps the sign-off's setup and hold
# at release 1.1's level or better with a few more SLVT cells and hold buffers.
set eco_setup_margin 125     ;# ps
set eco_hold_margin 10       ;# ps

# DRC MARKERS
# Boxes in um around the V0.M1.AUX.3 markers of the sign-off DRC on the finished layout, at the places of
# their cells before this round.
set marker_boxes {
  {11.664 89.766 11.682 89.784}
  {97.920 37.116 97.938 37.134 flip}
  {97.917 47.105 97.935 47.123 flip}
}

# OUTBOUND FIFO CROSSING
set crossing_floor 580.0      ;# ps, release 1.1 had 577 ps
