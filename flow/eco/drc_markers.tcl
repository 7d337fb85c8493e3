# DRC MARKERS
# Marker boxes in um from the sign-off DRC of the routed block. Every signal
# net on a pin of a cell under a marker loses its wires and is routed again.
set marker_boxes {
  {71.673 60.335 71.691 60.353}
}

set rerouted {}
foreach box $marker_boxes {
  lassign $box x1 y1 x2 y2
  set x [expr {round(($x1 + $x2) / 2.0 * $dbu)}]
  set y [expr {round(($y1 + $y2) / 2.0 * $dbu)}]
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {$x < [$cell xMin] || $x > [$cell xMax] || $y < [$cell yMin] || $y > [$cell yMax]} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend rerouted [$net getName]
      }
    }
  }
}
puts "eco: [llength $rerouted] nets under DRC markers routed again: $rerouted"
