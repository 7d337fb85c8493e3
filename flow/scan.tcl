load_settings scan

proc master_of {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} { error "no cell $name" }
  return $master
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# SWAP
# Each plain flop becomes its scan twin in place, under the same name. Both
# store the complement and drive it on QN, so the function is unchanged. SI
# stays open until the chains are stitched after global placement.
proc scan_swap {} {
  set scan_net [port_net $::scan_enable]
  set swapped 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [$master getName] -> plain flavour]} { continue }
    set twin [dict get $::scan_swaps $plain]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $::block [master_of ${twin}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets { [$scan_inst findITerm $pin] connect $net }
    [$scan_inst findITerm SE] connect $scan_net
    incr swapped
  }
  puts "scan: $swapped flops swapped"
}

# CLOCK DOMAINS
# A flop's domain is the port that its clock pin reaches back through buffers,
# inverters and clock gates.
proc clock_source {net} {
  if {[info exists ::clock_source_of($net)]} { return $::clock_source_of($net) }
  set source ""
  foreach bterm [$net getBTerms] { set source [$bterm getName] }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {[regexp {^ICG} [[$inst getMaster] getName]]} {
        set input [$inst findITerm CLK]
      } else {
        set input [lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
      }
      if {$input ne "" && [$input getNet] ne "NULL"} { set source [clock_source [$input getNet]] }
    }
  }
  set ::clock_source_of($net) $source
  return $source
}

# STITCH
# Core flops are ordered by bands of rows, snaking east and west, and cut into
# chains of equal length. The stages of a synchronizer move as one unit, so a
# chain never ends on a first stage. Once the clock tree stands, the chains are
# stitched again with the flops of each clock leaf in one run, because a hop
# between two leaves is what needs hold buffers.
proc scan_stitch {{by_leaf 0}} {
  set units_core {}
  set units_mgmt {}
  set second_of {}
  set flops {}
  foreach inst [$::block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} { continue }
    set name [string map {\\ {}} [$inst getName]]
    dict set flops $name $inst
  }
  dict for {name inst} $flops {
    if {[string first $::sync_second $name] >= 0} {
      set first [string map [list $::sync_second $::sync_first] $name]
      if {[dict exists $flops $first]} { continue }
    }
    set members [list $inst]
    if {[string first $::sync_first $name] >= 0} {
      set second [string map [list $::sync_first $::sync_second] $name]
      if {[dict exists $flops $second]} { lappend members [dict get $flops $second] }
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set clock [clock_source $clock_net]
    lassign [$inst getLocation] x y
    set unit [list $x $y $members [$clock_net getId]]
    if {$clock eq $::core_clock} {
      lappend units_core $unit
    } elseif {$clock eq $::mgmt_clock} {
      lappend units_mgmt $unit
    } else {
      error "flop $name is clocked from '$clock'"
    }
  }

  set ordered [expr {$by_leaf ? [leaf_order $units_core] : [band_order $units_core]}]

  set total 0
  foreach entry $ordered { incr total [llength [lindex $entry 2 2]] }
  set chains {}
  set chain {}
  set filled 0
  set index 0
  foreach entry $ordered {
    set members [lindex $entry 2 2]
    if {$index < $::core_chains - 1 && $filled + [llength $members] > ($index + 1) * $total / double($::core_chains) + 0.5} {
      lappend chains $chain
      set chain {}
      incr index
    }
    lappend chain {*}$members
    incr filled [llength $members]
  }
  lappend chains $chain
  set mgmt {}
  if {$by_leaf} {
    foreach entry [leaf_order $units_mgmt] { lappend mgmt {*}[lindex $entry 2 2] }
  } else {
    foreach unit [lsort -integer -index 0 $units_mgmt] { lappend mgmt {*}[lindex $unit 2] }
  }

  set lengths {}
  set number 0
  foreach chain $chains {
    connect_chain $number $chain
    lappend lengths [llength $chain]
    incr number
  }
  connect_chain $::mgmt_chain $mgmt
  puts "scan: core chains [join $lengths { }], mgmt chain [llength $mgmt]"
  return [list $lengths [llength $mgmt]]
}

# ORDERS
# Each returns {key key unit} entries in chain order.
proc band_order {units} {
  set band [expr {round($::chain_band * $::dbu)}]
  set ordered {}
  foreach unit $units {
    lassign $unit x y
    set row [expr {$y / $band}]
    lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  set ordered [lsort -integer -index 1 $ordered]
  return [lsort -integer -index 0 $ordered]
}

# Leaves snake by their centroids through the bands, and the flops of one leaf
# snake through rows of their own.
proc leaf_order {units} {
  foreach unit $units {
    lassign $unit x y members leaf
    dict lappend leaves $leaf $unit
  }
  set band [expr {round($::chain_band * $::dbu)}]
  set row_pitch [expr {round($::leaf_band * $::dbu)}]
  set ordered {}
  set leaf_keys {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach unit $members {
      incr sum_x [lindex $unit 0]
      incr sum_y [lindex $unit 1]
    }
    set count [llength $members]
    set row [expr {$sum_y / $count / $band}]
    set centre [expr {$sum_x / $count}]
    lappend leaf_keys [list $row [expr {$row % 2 ? -$centre : $centre}] $leaf]
  }
  set rank 0
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $leaf_keys]] {
    set inner {}
    foreach unit [dict get $leaves [lindex $entry 2]] {
      lassign $unit x y
      set row [expr {$y / $row_pitch}]
      lappend inner [list $row [expr {$row % 2 ? -$x : $x}] $unit]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $inner]] {
      lappend ordered [list $rank 0 [lindex $item 2]]
    }
    incr rank
  }
  return $ordered
}

# CONNECT
# A flop's SI leaves its old net; a buffer or inverter that then drives
# nothing goes too.
proc connect_chain {number chain} {
  set previous [chain_head $number]
  foreach inst $chain {
    set si [$inst findITerm SI]
    set old [$si getNet]
    $si disconnect
    if {$old ne "NULL" && $old ne $previous} { drop_unloaded $old }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $::block "[string map {\\ {}} [$inst getName]]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }
  # A chain stitched again keeps its output buffer and moves its input.
  set buffer [$::block findInst "scan_out_buffer_$number"]
  if {$buffer ne "NULL"} {
    set input [$buffer findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $previous
    if {$old ne "NULL" && $old ne $previous} { drop_unloaded $old }
    return
  }
  # The output port loses its tie cell and gets a buffer from the last flop.
  set port [port_net "$::scan_output\[$number\]"]
  foreach iterm [$port getITerms] {
    if {[$iterm isOutputSignal]} { drop_driver [$iterm getInst] }
  }
  set buffer [odb::dbInst_create $::block [master_of $::scan_out_buffer] "scan_out_buffer_$number"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port
  lassign [[$::block findBTerm "$::scan_output\[$number\]"] getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# A tie cell or buffer that drove a scan output goes, with the tie behind it.
proc drop_driver {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach driver $drivers {
        if {[regexp {^(BUF|INV|HB|TIE)} [[$driver getMaster] getName]]} { drop_driver $driver }
      }
    }
  }
}

# The net that feeds a chain's first SI: the port's, or the output of the
# port's input buffer.
proc chain_head {number} {
  set net [port_net "$::scan_input\[$number\]"]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} { return [$output getNet] }
    }
  }
  return $net
}

# A port's own input buffer stays, since the chain that it heads is
# connected later.
proc drop_unloaded {net} {
  if {[llength [$net getBTerms]]} { return }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { continue }
    set fed_by_port 0
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]]} { set fed_by_port 1 }
    }
    if {!$fed_by_port} { drop_driver $inst }
  }
}
