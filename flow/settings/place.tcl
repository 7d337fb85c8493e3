# PLACEMENT
set place_density 0.50
set slew_margin 10            ;# percent of each slew limit kept for routing
