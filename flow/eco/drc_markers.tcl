# DRC MARKERS
# Marker boxes in um from the sign-off DRC of the routed block. The cell under
# a marker moves a few sites into free room of its row, so that the router
# meets its pins afresh, and its nets are routed again.
# The list is empty until the sign-off DRC of this layout reports a marker.
set marker_boxes {}
set nudge_sites 4

set site_width [expr {round(0.054 * $dbu)}]
foreach box $marker_boxes {
  lassign $box x1 y1 x2 y2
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
  if {!$moved} { puts "eco: no free room beside [$under getName] for the marker at $box" }
}
