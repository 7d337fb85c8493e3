load_settings place
load_settings route
source $flow_root/scan.tcl

# SLICE COLUMNS
source $flow_root/columns.tcl

# GLOBAL PLACEMENT
# The placer judges congestion by global routes of its own, so it gets the
# capacity that the router will have.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_placement -timing_driven -density $place_density

# SCAN CHAINS
scan_stitch
global_connect

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin $slew_margin
detailed_placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_connect
check_placement -verbose

# REPORTS
estimate_parasitics -placement
stage_reports place
