# REPAIR
# The routing stage leaves the worst paths just above its own margin by the
# global-route estimate, and extraction then adds about 5 ps. The ECO round
# aims 10 ps higher, which keeps the sign-off's setup at release 1.1's level
# or better with a few more SLVT cells.
set eco_setup_margin 120     ;# ps
