# DRC MARKERS
# The released layout's marker boxes name cells of that layout alone.
set marker_boxes {}
