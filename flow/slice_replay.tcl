# Places the slice registers on the sites of a site map that the slice columns wrote.
# The map is the file named by slice_site_map, or the *slice_sites.txt beside this script.
if {![info exists slice_site_map]} {
  set slice_site_map [lindex [glob [file join [file dirname [file normalize [info script]]] *slice_sites.txt]] 0]
}
set replay_block [ord::get_db_block]
set replay_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width [expr {round(0.054 * $replay_dbu)}]
set row_height [expr {round(0.27 * $replay_dbu)}]

set replay_insts {}
foreach inst [$replay_block getInsts] { dict set replay_insts [string map {\\ {}} [$inst getName]] $inst }

set map [open $slice_site_map]
set placed 0
while {[gets $map line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} { continue }
  lassign [split $line " "] name column row orient
  if {![dict exists $replay_insts $name]} { error "columns: no register $name in the design" }
  set inst [dict get $replay_insts $name]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation [expr {$column * $site_width}] [expr {$row * $row_height}]
  $inst setPlacementStatus FIRM
  incr placed
}
close $map
puts "columns: $placed slice registers placed from [file tail $slice_site_map]"
