# tclsh tests/cases/grade_override.tcl FOLDER NAME: loads the settings NAME of a made-up
# grade whose own file sets column_pitch, under FOLDER, as the flow's loader does.
lassign $argv folder name
file mkdir $folder/settings/grade_trial
foreach file [list $folder/settings/$name.tcl $folder/settings/grade_trial/$name.tcl] value {2.16 1.62} {
  set handle [open $file w]
  puts $handle "set column_pitch $value"
  close $handle
}
set ::flow_root $folder
set ::env(GRADE) trial
source [file join [file dirname [file normalize [info script]]] .. .. flow load_settings.tcl]
load_settings $name
puts "grade_override: $name loaded, column_pitch $::column_pitch"
