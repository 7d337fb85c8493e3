# Cells that layout added after synthesis, by the step that added them and by
# the pins that they serve. Hold buffers are followed to the pin at the end of
# their chain, and repair buffers back to the net that their tree starts from.
proc plain_name {object} { return [string map {\\ {}} [$object getName]] }

proc is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^(BUF|HB)} [$master getName]]}]
}

proc sink_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} { return "SRAM $pin" }
  if {[regexp {^ICG} [$master getName]]} { return "clock gate $pin" }
  if {[$master isSequential]} {
    switch -glob $pin {
      SE { return "register SE" }
      SI { return "register SI" }
      D { return "register D" }
      default { return "register $pin" }
    }
  }
  return "logic"
}

# The pins at the end of a chain of buffers that starts at INST.
proc chain_ends {inst} {
  set ends {}
  set pending [list $inst]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach output [$current getITerms] {
      if {![$output isOutputSignal]} { continue }
      set net [$output getNet]
      if {$net eq "NULL"} { continue }
      foreach bterm [$net getBTerms] { lappend ends "output port" }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set load [$iterm getInst]
        if {[is_buffer $load] && [regexp {^hold} [plain_name $load]]} {
          lappend pending $load
        } else {
          lappend ends [sink_kind $iterm]
        }
      }
    }
  }
  return $ends
}

# The net that a buffer tree starts from, found by walking back through buffers.
proc tree_root {inst} {
  set current $inst
  for {set depth 0} {$depth < 50} {incr depth} {
    set input ""
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
    }
    if {$input eq ""} { return "" }
    set net [$input getNet]
    if {[llength [$net getBTerms]]} { return "port [plain_name $net]" }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![is_buffer $driver] || [regexp {^_[0-9]+_$|\$} [plain_name $driver]]} {
      return [expr {$driver eq "" ? "undriven" : "[[$driver getMaster] getName] [plain_name $driver]"}]
    }
    set current $driver
  }
  return "deep"
}

set groups {}
set kinds {}
set roots {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP} || [regexp {^(TAP|PHY|FILLER|DECAP)} $name]} { continue }
  if {[regexp {^_[0-9]+_$} $name] || [string match {*$*} $name] || [regexp {^u_} $name]} {
    dict incr groups "synthesis"
    continue
  }
  if {[regexp {^hold[0-9]+$} $name]} {
    foreach end [lsort -unique [chain_ends $inst]] {
      regsub {^SRAM .*} $end {SRAM inputs} end
      dict incr kinds $end
    }
    dict incr groups "hold"
    continue
  }
  regsub {[0-9_]+.*$} $name {} prefix
  if {$prefix eq "clkbuf" || [string match sram_clock_tap_* $name]} {
    dict incr groups "clock tree"
    continue
  }
  if {$prefix in {rebuffer load_slew remap split wire max_cap fanout}} {
    set root [tree_root $inst]
    regsub {^[A-Za-z0-9_]+ } $root {} root_name
    dict incr roots $root
  }
  dict incr groups $prefix
}

puts "cell_groups: cells by group"
foreach {group count} [lsort -stride 2 -index 0 $groups] { puts [format "  %-40s %6d" $group $count] }
puts "cell_groups: hold buffers by the pins at the ends of their chains (a buffer counts once per kind)"
foreach {kind count} [lsort -stride 2 -index 0 $kinds] { puts [format "  %-40s %6d" $kind $count] }
puts "cell_groups: repair buffers by the net that their tree starts from (largest 15)"
set ranked [lsort -stride 2 -index 1 -integer -decreasing $roots]
foreach {root count} [lrange $ranked 0 29] { puts [format "  %-60s %6d" $root $count] }
