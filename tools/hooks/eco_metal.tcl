# laypnr's check_drc reports opens only as a warning, so its own wiring check stops the change stage.
set wiring_faults [check_wiring -verbose]
if {$wiring_faults > 0} { error "eco-metal: $wiring_faults opens or dead ends in the wiring" }
