# VIEWS
set abstract_bloat 0
