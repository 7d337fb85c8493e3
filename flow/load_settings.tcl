# SPEED GRADE
# The environment's GRADE names the grade being built. load_settings NAME reads
# flow/settings/NAME.tcl and then the grade's own flow/settings/grade_GRADE/NAME.tcl,
# if there is one. A grade may change the repair margins, the cells and the
# clock tree, never the outline, floorplan, slice columns, power grid or scan.
if {![info exists ::env(GRADE)]} { error "GRADE is not set: 1g125 or 1g4" }
set grade $::env(GRADE)

# DERIVATIVE
# A derivative of the block (DERIVATIVE in the environment) has a layout of its own, and its
# flow/settings/DERIVATIVE/NAME.tcl may change any stage's settings after the grade's.
set derivative [expr {[info exists ::env(DERIVATIVE)] ? $::env(DERIVATIVE) : ""}]

proc load_settings {name} {
  uplevel #0 [list source $::flow_root/settings/$name.tcl]
  set override $::flow_root/settings/grade_$::grade/$name.tcl
  if {[file exists $override]} {
    if {$name ni {place cts route eco}} {
      error "$override: a grade may not change the $name settings"
    }
    uplevel #0 [list source $override]
    puts "settings: $name with the overrides of grade $::grade"
  }
  if {$::derivative ne ""} {
    set override $::flow_root/settings/$::derivative/$name.tcl
    if {[file exists $override]} {
      uplevel #0 [list source $override]
      puts "settings: $name with the overrides of derivative $::derivative"
    }
  }
}
