# DRC MARKERS
# The cell under each marker box of the settings moves a few sites into free
# room of its row, or trades places with a cell of its width where the row is
# full, so that the router meets its pins afresh, and its nets are routed
# again. A box marked flip mirrors its cell in place instead, for a marker that
# followed its cell to the new site.
set mirror {R0 MY MY R0 MX R180 R180 MX}
set nudge_sites 8

set site_width [expr {round(0.054 * $dbu)}]
foreach box $marker_boxes {
  lassign $box x1 y1 x2 y2 action
  set x [expr {round(($x1 + $x2) / 2.0 * $dbu)}]
  set y [expr {round(($y1 + $y2) / 2.0 * $dbu)}]
  set under {}
  set row_cells {}
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {$y < [$cell yMin] || $y > [$cell yMax]} { continue }
    lappend row_cells $inst
    if {$x >= [$cell xMin] && $x <= [$cell xMax] && ![[$inst getMaster] isBlock]} { set under $inst }
  }
  if {$under eq ""} { puts "eco: no cell under the marker at $box"; continue }
  if {$action eq "flip"} {
    set orient [dict get $mirror [$under getOrient]]
    $under setOrient $orient
    puts "eco: [$under getName] mirrored to $orient for the marker at $box"
    continue
  }

  # Farthest first, right before left, and the first place that overlaps nothing.
  set cell [$under getBBox]
  set steps {}
  for {set count $nudge_sites} {$count > 0} {incr count -1} { lappend steps $count [expr {-$count}] }
  set moved 0
  foreach step $steps {
    set new_x [expr {[$cell xMin] + $step * $site_width}]
    set new_x2 [expr {$new_x + [$cell getDX]}]
    set free 1
    foreach other $row_cells {
      if {$other eq $under} { continue }
      set box2 [$other getBBox]
      if {$new_x < [$box2 xMax] && $new_x2 > [$box2 xMin]} { set free 0; break }
    }
    if {$free} {
      $under setLocation $new_x [$cell yMin]
      puts "eco: [$under getName] moved by $step sites for the marker at $box"
      set moved 1
      break
    }
  }
  if {$moved} { continue }

  # In a full row the cell trades places with the nearest cell of its width.
  set partner ""
  set partner_distance ""
  foreach other $row_cells {
    if {$other eq $under || [$other getPlacementStatus] ne "PLACED" || [[$other getMaster] isBlock]} { continue }
    set box2 [$other getBBox]
    if {[$box2 getDX] != [$cell getDX] || [$box2 yMin] != [$cell yMin]} { continue }
    set distance [expr {abs([$box2 xMin] - [$cell xMin]) / $site_width}]
    if {$distance > $nudge_sites} { continue }
    if {$partner eq "" || $distance < $partner_distance} {
      set partner $other
      set partner_distance $distance
    }
  }
  if {$partner eq ""} {
    puts "eco: no free room or partner beside [$under getName] for the marker at $box"
    continue
  }
  set partner_x [[$partner getBBox] xMin]
  $partner setLocation [$cell xMin] [$cell yMin]
  $under setLocation $partner_x [$cell yMin]
  puts "eco: [$under getName] traded places with [$partner getName] for the marker at $box"
}
