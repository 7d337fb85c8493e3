# REPAIR
# The grade has no earlier figures in the record to hold, so the round aims at the routing stage's setup margin.
set eco_setup_margin 110     ;# ps

# DRC MARKERS
set marker_boxes {}

# OUTBOUND FIFO CROSSING
# The grade has no earlier shift figure to hold, so the crossing keeps the cells that repair gave it.
set crossing_floor 0.0
