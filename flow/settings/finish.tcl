# VIEWS
set view_corners {ss ff}
set abstract_bloat 0
