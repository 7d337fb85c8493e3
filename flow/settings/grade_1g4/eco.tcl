# REPAIR
# The grade has no earlier figures in the record to hold. Below the routing stage's 110 ps, the round has room
# to repair hold on the FFE inputs, whose setup lies near 120 ps at SS.
set eco_setup_margin 100     ;# ps

# DRC MARKERS
set marker_boxes {}

# OUTBOUND FIFO CROSSING
# The grade has no earlier shift figure to hold, so the crossing keeps the cells that repair gave it.
set crossing_floor 0.0
