# ROUTING
# A change's wires stay on M1 to M4, so that M5 and above keep their masks unless a touched net already
# had wires there. A touched clock net is routed on the same layers.
set eco_signal_layers M2-M4
set eco_top_layer M4
