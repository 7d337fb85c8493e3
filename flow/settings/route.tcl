# LAYERS
set signal_layers M2-M7      ;# M1 is left to pin access
set clock_layers M4-M7
set bottom_routing_layer M1   ;# detailed routing of every stage
set top_routing_layer M7      ;# M8 and M9 carry power
set layer_adjustment 0.25
set keepout_size 30.0         ;# um, southeast corner, as the floorplan has it

# REPAIR
set hold_margin 5             ;# ps
set setup_margin 110          ;# ps, kept in hand for extraction and the sign-off timer
# Each flavour fills its own gaps, since the implants differ.
set fill_cells {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
