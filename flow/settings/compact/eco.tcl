# DRC MARKERS
# The grades' marker boxes name cells of their own layouts.
set marker_boxes {}
