# Reads the kit, the design and the constraints for one stage.
# Environment: PLATFORM_DIR, FLOW_DIR, THREADS, SDC_FILE, and NETLIST or STAGE_INPUT.
set flow_root [file dirname [file normalize [info script]]]
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/reports

set_thread_count $::env(THREADS)

proc stage_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
    uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
  }
}

source $flow_root/load_settings.tcl

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef

set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {ss ff}}]
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get {ss SS ff FF} $corner]
  foreach flavour {LVT SLVT RVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  }
  # The SRAM has one typical view, which serves both corners.
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}

# DESIGN
if {[info exists ::env(STAGE_INPUT)]} {
  read_db $::env(STAGE_INPUT)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
}
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# PARASITICS
source $platform/setRC.tcl
# M8 and M9 carry the power mesh and have no resistance in the platform.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
# The tree is routed on M4 to M7, which M5 stands for better than the platform's clock estimate.
set_wire_rc -clock -layer M5

# CONSTRAINTS
read_sdc $::env(SDC_FILE)
if {[info exists ::env(CLOCKS_PROPAGATED)]} {
  set_propagated_clock [all_clocks]
}

# CELLS
# LVT is the base flavour and SLVT the faster one. RVT stays out, or repair
# spends all spare slack on it and LVT is left a minority.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* SDFL* ICGx*DC_* *_ASAP7_75t_R}
