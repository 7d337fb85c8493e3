load_settings floorplan

proc microns {value} { return [expr {round($value * $::dbu)}] }
proc snap_down {value grid} { return [expr {floor($value / $grid + 1e-9) * $grid}] }
proc snap_up {value grid} { return [expr {ceil($value / $grid - 1e-9) * $grid}] }

# CELL AREA
# The flops are swapped for their scan twins later in this stage, so each one
# counts at its twin's area and the outline starts at its utilization with scan in.
load_settings scan
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [$master getName] -> plain flavour]} {
    set master [[ord::get_db] findMaster "[dict get $scan_swaps $plain]_ASAP7_75t_$flavour"]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The keep-out sits in the die corner, so the core loses only its inner part.
# Die height h solves (a h - 2 m) (h - 2 m) - (k - m)^2 = area / utilization,
# with a the aspect ratio, m the core margin and k the keep-out side.
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite asap7sc7p5t]
  if {$site ne "NULL"} { break }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set block_grid 2.16             ;# rows (0.27) and M4 tracks (0.048) meet every 2.16 um
set margin $core_margin
set keepout_in_core [expr {($keepout_size - $margin) ** 2}]
set needed [expr {($cell_area + $macro_area) / $utilization + $keepout_in_core}]
set a $aspect_ratio
set b [expr {-2.0 * $margin * ($a + 1.0)}]
set c [expr {4.0 * $margin * $margin - $needed}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set core_height [expr {round(($height - 2 * $margin) / $row_height) * $row_height}]
set core_width [expr {round(($a * ($core_height + 2 * $margin) - 2 * $margin) / $site_width) * $site_width}]
if {[llength $frozen_core] == 2} {
  lassign $frozen_core core_width core_height
}
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {$core_width + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

set core_x1 $margin
set core_y1 $margin
set core_x2 [expr {$die_width - $margin}]
set core_y2 [expr {$die_height - $margin}]
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height - $keepout_in_core)}]

# KEEP-OUT
# Only M6 and M7 signal routes may cross it, so every other layer gets an obstruction.
set keepout_x1 [expr {$die_width - $keepout_size}]
set keepout_y2 $keepout_size
set keepout_box [list [microns $keepout_x1] 0 [microns $die_width] [microns $keepout_y2]]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer {M1 M2 M3 M4 M5 M8 M9} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_box
}

# Rows under the keep-out end at its west edge.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [microns $keepout_y2] || [$box xMax] <= [microns $keepout_x1]} { continue }
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {([microns $keepout_x1] - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
}

# SRAM TILES
# Each pair's two SRAMs face each other across the channel: the western one is
# mirrored so that its pins, all on the left edge, turn east.
set macro_width 0.0
set macro_height 0.0
array set sram {}
foreach inst $macros {
  set master [$inst getMaster]
  if {[$master getName] ne $sram_master} { continue }
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp -nocase {pair_?\[?([0-3])\]?} $name -> pair]} {
    error "no pair index in SRAM instance $name"
  }
  if {[regexp -nocase {capture} $name]} {
    set role capture
  } elseif {[regexp -nocase {rebuilt} $name]} {
    set role rebuilt
  } else {
    error "neither capture nor rebuilt in SRAM instance $name"
  }
  if {[info exists sram($pair,$role)]} { error "two $role SRAMs in pair $pair" }
  set sram($pair,$role) $inst
  set macro_width [expr {[$master getWidth] / double($dbu)}]
  set macro_height [expr {[$master getHeight] / double($dbu)}]
}
if {[array size sram] != 8} { error "found [array size sram] of the 8 SRAMs" }

set tile_width [expr {2 * $macro_width + $channel_width}]

# In quarters, the north tiles sit on the quarter lines, and the south edge,
# shorter by the keep-out, shares the rest in three equal pockets. In corners,
# every tile stands in a corner of the core, the southeast one against the
# keep-out, and its slices stand beside it.
set south_pocket [expr {($keepout_x1 - $core_x1 - 2 * $tile_width) / 3.0}]
set tile_boxes {}
foreach {pair place} $tile_places {
  lassign $place half edge
  if {$edge eq "north"} {
    set bottom [snap_down [expr {$core_y2 - $macro_height}] $block_grid]
  } else {
    set bottom $core_y1
  }
  if {$tile_arrangement eq "corners"} {
    # The tiles end exactly at the core edge or the keep-out, so that no row piece is left beside them.
    if {$half eq "west"} {
      set left $core_x1
    } elseif {$edge eq "north"} {
      set left [expr {$core_x2 - $tile_width}]
    } else {
      set left [expr {$keepout_x1 - $tile_width}]
    }
    set right_x [expr {$left + $macro_width + $channel_width}]
  } else {
    if {$edge eq "north"} {
      set centre [expr {$half eq "west" ? $die_width / 4.0 : 3.0 * $die_width / 4.0}]
      set left [expr {$centre - $tile_width / 2.0}]
    } else {
      set left [expr {$core_x1 + $south_pocket + ($half eq "west" ? 0 : $south_pocket + $tile_width)}]
    }
    set left [snap_down $left $site_width]
    set right_x [snap_up [expr {$left + $macro_width + $channel_width}] $site_width]
  }
  place_macro -macro_name [$sram($pair,capture) getName] -location [list $left $bottom] -orientation MY -exact
  place_macro -macro_name [$sram($pair,rebuilt) getName] -location [list $right_x $bottom] -orientation R0 -exact
  foreach role {capture rebuilt} { $sram($pair,$role) setPlacementStatus FIRM }
  lappend tile_boxes $pair [list $left $bottom [expr {$right_x + $macro_width}] [expr {$bottom + $macro_height}]]
}

# Every row piece beside an SRAM must stay wide enough for taps.
array set tile $tile_boxes
set pockets [list \
  [expr {[lindex $tile(0) 0] - $core_x1 - $macro_halo_x}] \
  [expr {[lindex $tile(2) 0] - [lindex $tile(0) 2] - 2 * $macro_halo_x}] \
  [expr {$core_x2 - [lindex $tile(2) 2] - $macro_halo_x}] \
  [expr {[lindex $tile(1) 0] - $core_x1 - $macro_halo_x}] \
  [expr {[lindex $tile(3) 0] - [lindex $tile(1) 2] - 2 * $macro_halo_x}] \
  [expr {$keepout_x1 - [lindex $tile(3) 2] - $macro_halo_x}] \
  [expr {$channel_width - 2 * $macro_halo_x}]]
foreach pocket $pockets {
  if {$pocket > 1e-6 && $pocket < $pocket_min} { error [format "a pocket of %.2f um is left beside an SRAM" $pocket] }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $pocket_min

# PINS
proc edge_ports {names} {
  set ports {}
  foreach name $names {
    set bits {}
    foreach bterm [$::block getBTerms] {
      set port [$bterm getName]
      if {$port eq $name} {
        lappend bits [list -1 $port]
      } elseif {[regexp "^[string map {\\ {}} $name]\\\[(\\d+)\\\]$" $port -> index]} {
        lappend bits [list $index $port]
      }
    }
    if {$bits eq {}} { error "no port $name" }
    foreach bit [lsort -integer -index 0 $bits] { lappend ports [lindex $bit 1] }
  }
  return $ports
}

# Pins go in list and bus order, centred on their span, at the set pitch or
# closer where the span is short. Tracks: M4 from 0.012 at 0.048, M5 the same.
proc place_edge {names edge from to} {
  set ports [edge_ports $names]
  set count [llength $ports]
  set pitch [expr {min($::pin_pitch, floor(($to - $from) / ($count + 1) / 0.048) * 0.048)}]
  set start [expr {($from + $to) / 2.0 - ($count - 1) * $pitch / 2.0}]
  set start [expr {0.012 + round(($start - 0.012) / 0.048) * 0.048}]
  set index 0
  foreach port $ports {
    set along [expr {$start + $index * $pitch}]
    switch $edge {
      west  { place_pin -pin_name $port -layer M4 -location [list 0 $along] -force_to_die_boundary }
      north { place_pin -pin_name $port -layer M5 -location [list $along $::die_height] -force_to_die_boundary }
      south { place_pin -pin_name $port -layer M5 -location [list $along 0] -force_to_die_boundary }
    }
    incr index
  }
}

if {$tile_arrangement eq "corners"} {
  place_edge $pins_west west [lindex $tile(1) 3] [lindex $tile(0) 1]
} else {
  place_edge $pins_west west $core_y1 $core_y2
}
place_edge $pins_north north [lindex $tile(0) 2] [lindex $tile(2) 0]
place_edge $pins_south south [lindex $tile(1) 2] [lindex $tile(3) 0]

# REPORT
set report [open $flow_dir/reports/floorplan.txt w]
puts $report [format "cell area         %10.1f um2" $cell_area]
puts $report [format "SRAM area         %10.1f um2" $macro_area]
puts $report [format "keep-out in core  %10.1f um2" $keepout_in_core]
puts $report [format "die               %10.3f x %.3f um" $die_width $die_height]
puts $report [format "core              %10.3f x %.3f um" $core_width $core_height]
puts $report [format "start utilization %10.1f %%" [expr {100 * $start_utilization}]]
puts $report "row pockets       [lmap v $pockets {format %.2f $v}]"
foreach {pair box} $tile_boxes {
  puts $report [format "pair %d tile       %s" $pair [lmap v $box {format %.3f $v}]]
}
close $report
