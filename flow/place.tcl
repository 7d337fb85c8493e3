source $flow_root/settings/place.tcl
source $flow_root/scan.tcl

# SLICE COLUMNS
source $flow_root/columns.tcl

# GLOBAL PLACEMENT
set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -timing_driven -density $place_density

# SCAN CHAINS
scan_stitch
global_connect

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin $slew_margin
detailed_placement
repair_timing -setup
detailed_placement
global_connect
check_placement -verbose

# REPORTS
estimate_parasitics -placement
stage_reports place
