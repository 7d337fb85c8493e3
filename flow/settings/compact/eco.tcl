# DRC MARKERS
# The grades' marker boxes name cells of their own layouts.
set marker_boxes {
  {27.285 87.875 27.303 87.893 flip}
}
