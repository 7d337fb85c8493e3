# REPAIR
# The routing stage leaves the worst paths just above its own margins by the
# global-route estimate, and extraction then moves them by a few picoseconds.
# The ECO round aims higher on both, which keeps the sign-off's setup and hold
# at release 1.1's level or better with a few more SLVT cells and hold buffers.
set eco_setup_margin 125     ;# ps
set eco_hold_margin 10       ;# ps
