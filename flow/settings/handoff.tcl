# ABSTRACT
set abstract_bloat 10         ;# spacings that shapes grow by to merge; 0 keeps every shape, 97 MB
set keepout_layers {M6 M7}    ;# the only layers the block may use over the keep-out
