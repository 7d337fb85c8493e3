load_settings pdn

# STACK PITCH
# A rail fed by stacks at pitch p drops j r p^2 / 8 in the middle, with j the
# current per um of rail.
set core_box [$block getCoreArea]
set core_area_um [expr {[$core_box dx] * [$core_box dy] / double($dbu * $dbu)}]
if {$rail_basis eq "rows"} {
  # The rails feed the cells alone, over the rows, and each SRAM draws through its own pins.
  set rail_area_um 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rail_area_um [expr {$rail_area_um + [$box dx] * [$box dy] / double($dbu * $dbu)}]
  }
  set sram_count [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
  set rail_power [expr {$block_power - $sram_count * $sram_power}]
} else {
  set rail_area_um $core_area_um
  set rail_power $block_power
}
set rail_current [expr {$rail_power / $rail_area_um * $row_pitch / $supply}]
set stack_pitch [expr {sqrt(8.0 * $rail_drop / ($rail_current * $rail_resistance))}]

# STACK COLUMNS
# Every SRAM, channel and pocket gets a column of its own, since a rail is fed
# only where a stack lands on it. Wider gaps are filled at the stack pitch.
set core_x1 [expr {[$core_box xMin] / double($dbu)}]
set core_x2 [expr {[$core_box xMax] / double($dbu)}]
set edges [list $core_x1 $core_x2]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  lappend edges [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
}
set keepout_west [expr {[[$block getDieArea] xMax] / double($dbu) - $keepout_size}]
lappend edges $keepout_west
set edges [lsort -real -unique $edges]
set columns {}
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  if {$right - $left < 0.5} { continue }
  set count [expr {max(1, int(ceil(($right - $left) / $stack_pitch)))}]
  set step [expr {($right - $left) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    lappend columns [expr {$left + ($index + 0.5) * $step}]
  }
}

# ROW ENDS
# A rail ends at a macro's halo, at the keep-out or at the core's edge, and is
# fed from one side only between its end and the first stack. Each row piece
# therefore gets a column flush with each of its ends, so that both stacks of
# that column land within column_width of the end. Ends of pieces in other
# bands that fall within one column and its spacing share the column that lies
# inside both pieces, and an interval column that would crowd an end column
# gives way to it. pdngen cuts a strap that comes within the wide-strap spacing
# of the keep-out's obstruction, so a column beside the keep-out keeps that
# clearance.
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set half_column [expr {(2 * $m9_width + $m9_spacing) / 2.0}]
set column_gap [expr {2 * $half_column + $m9_spacing}]
set pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend pieces [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
set pieces [lsort -unique $pieces]
set end_columns {}
foreach piece $pieces {
  lassign $piece x1 x2
  set east [expr {min($x2, $core_x2 - $m9_width / 2.0)}]
  if {abs($x2 - $keepout_west) < $site_width} { set east [expr {min($east, $keepout_west - $keepout_clearance)}] }
  lappend end_columns [list [expr {$x1 + $half_column}] west] [list [expr {$east - $half_column}] east]
}
set end_columns [lsort -real -index 0 [lsort -unique $end_columns]]
set anchors {}
foreach end $end_columns {
  lassign $end x side
  if {[llength $anchors]} {
    lassign [lindex $anchors end] last last_side
    if {$x - $last < $column_gap} {
      if {$side eq $last_side && $side eq "west"} { lset anchors end [list $x $side] }
      if {$side ne $last_side} { error "pdn: row ends at [format %.3f $last] and [format %.3f $x] um face each other within one column" }
      continue
    }
  }
  lappend anchors [list $x $side]
}
set anchors [lmap anchor $anchors {lindex $anchor 0}]
set columns [concat $anchors [lmap x $columns {
  expr {[llength [lmap a $anchors {expr {abs($a - $x) < $column_gap ? $a : [continue]}}]] ? [continue] : $x}
}]]
set columns [lsort -real $columns]

# Within each row piece no two stacks that feed it stand further apart than the pitch.
set filled {}
foreach piece $pieces {
  lassign $piece x1 x2
  set inside [lmap x $columns {expr {$x - $half_column >= $x1 - 1e-6 && $x + $half_column <= $x2 + 1e-6 ? $x : [continue]}}]
  foreach left [lrange $inside 0 end-1] right [lrange $inside 1 end] {
    set count [expr {int(ceil(($right - $left) / $stack_pitch))}]
    for {set index 1} {$index < $count} {incr index} {
      lappend filled [expr {$left + $index * ($right - $left) / $count}]
    }
  }
}
set columns [lsort -real -unique [concat $columns $filled]]
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
  if {$right - $left < $column_gap - 1e-6} {
    error "pdn: columns at [format %.3f $left] and [format %.3f $right] um are closer than [format %.2f $column_gap] um"
  }
}

# GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
set column_width [expr {2 * $m9_width + $m9_spacing}]
foreach x $columns {
  # The offset places the first strap's centre line, while pdngen checks it as
  # the column's west edge against the core's width; the east end column
  # therefore keeps half a strap from the core's east edge.
  add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch [expr {2 * ($core_x2 - $core_x1)}] \
    -offset [expr {$x - $core_x1 - $column_width / 2.0 + $m9_width / 2.0}] -number_of_straps 1
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $stack_cut_pitch

# The M8 straps form a grid of their own: in the rail grid, pdngen takes the
# rows under them for channels that it cannot feed.
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset $m8_offset -starts_with GROUND
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch $stack_cut_pitch

define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo 0
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch $stack_cut_pitch

pdngen

set report [open $flow_dir/reports/pdn.txt w]
puts $report [format "rail area         %10.1f um2 at %.4f W" $rail_area_um $rail_power]
puts $report [format "rail current      %10.3g A/um" $rail_current]
puts $report [format "stack pitch limit %10.2f um" $stack_pitch]
puts $report [format "stack columns     %10d" [llength $columns]]
puts $report "column centres    [lmap x $columns {format %.2f $x}]"
puts $report "row end columns   [lmap x $anchors {format %.2f $x}]"
puts $report "filled columns    [lmap x [lsort -real -unique $filled] {format %.2f $x}]"
close $report
