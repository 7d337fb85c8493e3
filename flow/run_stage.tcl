source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_root/reports.tcl
set stage $::env(STAGE)

switch $stage {
  floorplan {
    source $flow_root/floorplan.tcl
    source $flow_root/scan.tcl
    scan_swap
    source $flow_root/pdn.tcl
  }
  place { source $flow_root/place.tcl }
  cts { source $flow_root/cts.tcl }
  shift_hold { source $flow_root/shift_hold.tcl }
  report { source $flow_root/report_stage.tcl }
  route { source $flow_root/route.tcl }
  finish { source $flow_root/finish.tcl }
  eco { source $flow_root/eco.tcl }
  spares { source $flow_root/spares.tcl }
  ci { source $flow_root/ci_checks.tcl }
  groups { source $flow_root/cell_groups.tcl }
  ir { source $flow_root/ir.tcl }
  view { source $flow_root/view.tcl }
  handoff { source $flow_root/handoff.tcl }
  default { error "unknown stage $stage" }
}

# A step that completes a stage writes that stage's database.
set output [expr {[info exists ::env(STAGE_OUTPUT)] ? $::env(STAGE_OUTPUT) : $stage}]
if {$stage ni {ci ir view report handoff groups}} {
  write_db $flow_dir/$output.odb
  write_def $flow_dir/$output.def
}
