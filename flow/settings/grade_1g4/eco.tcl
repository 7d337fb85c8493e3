# DRC MARKERS
set marker_boxes {}

# OUTBOUND FIFO CROSSING
# The grade has no earlier shift figure to hold, so the crossing keeps the cells that repair gave it.
set crossing_floor 0.0
