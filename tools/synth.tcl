# gatesyn tools/synth.tcl TOP FILELIST SDC OUTDIR THREADS TAPS
lassign $argv top file_list sdc_file out_dir threads taps
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
file mkdir $out_dir

set_thread_count $threads

# LIBRARIES
# LVT comes first so that it sets the units and gives the flops and buffers.
# The SRAM view goes last, as its units differ.
foreach vt {L SL R} {
  set tag [dict get {L LVT SL SLVT R RVT} $vt]
  read_liberty [list \
    $lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib]
}
read_liberty $lib_dir/fakeram_256x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef

# CELLS
# DFFHQx4 and DFFLQx4 have no scan twin, and no scan flop has a set or clear,
# so only the DFFHQN flops are left for registers; they swap to SDFH after the
# floorplan. The xp cells are barred as in the platform, to ease congestion.
# LVT is the base flavour and SLVT goes where a path needs it. RVT is read for
# the drivers that the constraints name, and left to layout for idle logic.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* SDF* DHL* DLL* *_ASAP7_75t_R}
# Leakier twins count 40% larger, so SLVT stays on the paths that need it.
set_layout_estimate -figures {leak_price 0.4}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# REGISTERS
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# SOURCES
set sources {}
set includes {}
set list_dir [file dirname [file normalize $file_list]]
set handle [open $file_list r]
foreach line [split [read $handle] "\n"] {
  regsub {(//|#).*$} $line {} line
  foreach word $line {
    if {[regexp {^\+incdir\+(.*)$} $word -> dir]} {
      foreach part [split [string trimright $dir +] +] { lappend includes $part }
    } elseif {[regexp {^-I(.+)$} $word -> dir]} {
      lappend includes $dir
    } elseif {[file exists $word]} {
      lappend sources $word
    } else {
      lappend sources [file join $list_dir $word]
    }
  }
}
close $handle
set include_options {}
foreach dir $includes { lappend include_options -include $dir }
read_rtl -top $top -parameter TAPS=$taps {*}$include_options {*}$sources

read_sdc -read_dir /opt/signoff $sdc_file

# BUILD
synthesize -stages $out_dir/stages -removed $out_dir/removed.txt

report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
write_register_record $out_dir/registers.txt
write_netlist $out_dir/$top.v
