# OUTBOUND FIFO CROSSING
# The outbound FIFO's words reach the management side through a read mux that
# a max delay of one core_clk period bounds in both modes. Its slack lies far
# above the repair margin, so the repair leaves it alone, and it is the worst
# path of mode shift. Each LVT cell on the worst path into a word bit that
# falls below the floor of the settings takes its SLVT twin, which keeps the
# cell's place.
set crossing_ends [get_pins -hierarchical u_mgmt_link.out_data_q*/D]

estimate_parasitics -global_routing
set swapped 0
foreach end $crossing_ends {
  set path [lindex [find_timing_paths -to $end -path_delay max -group_path_count 1] 0]
  if {$path eq ""} { continue }
  set slack [get_property $path slack]
  if {$slack >= $crossing_floor} { continue }
  foreach point [get_property $path points] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]]
    if {$inst eq "NULL"} { continue }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_L$} $master found cell]} { continue }
    set twin [$db findMaster ${cell}_ASAP7_75t_SL]
    if {$twin eq "NULL"} { continue }
    $inst swapMaster $twin
    incr swapped
  }
  puts [format "eco: %s at %.1f ps, below the crossing floor" [get_full_name $end] $slack]
}
puts "eco: $swapped cells of the outbound FIFO crossing swapped to SLVT"
