# Places the slice registers in bit-ordered columns and writes the site map.
load_settings floorplan
load_settings columns

proc plain_name {inst} { return [string map {\\ {}} [$inst getName]] }

# REGISTERS
# A register bit is SLICE.NAME[word][bit] or SLICE.NAME[bit], with a cell
# suffix after the last bracket.
set register_words {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} { continue }
  set name [plain_name $inst]
  foreach register $column_order {
    if {![regexp "^(.*)\\.${register}((?:\\\[\\d+\\\])+)" $name -> slice indexes]} { continue }
    if {![string match $slice_pattern $slice]} { continue }
    set numbers [regexp -all -inline {\d+} $indexes]
    set bit [lindex $numbers end]
    set word [expr {[llength $numbers] > 1 ? [lindex $numbers 0] : 0}]
    if {[llength $numbers] == 1 && [dict exists $packed_width $register]} {
      set width [dict get $packed_width $register]
      set word [expr {$bit / $width}]
      set bit [expr {$bit % $width}]
    }
    dict lappend register_words $slice [list $register $word $bit $inst]
  }
}

# Slices belong to the tile whose pair index their name carries.
set pair_slices {}
foreach slice [lsort -dictionary [dict keys $register_words]] {
  if {![regexp -nocase {pair_?\[?([0-3])\]?} $slice -> pair]} { error "no pair index in slice $slice" }
  dict lappend pair_slices $pair $slice
}

# TILES
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
array set tile {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} { continue }
  regexp -nocase {pair_?\[?([0-3])\]?} [plain_name $inst] -> pair
  set box [$inst getBBox]
  set edges [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  if {[info exists tile($pair)]} {
    lassign $tile($pair) x1 y1 x2 y2
    lassign $edges u1 v1 u2 v2
    set edges [list [expr {min($x1, $u1)}] [expr {min($y1, $v1)}] [expr {max($x2, $u2)}] [expr {max($y2, $v2)}]]
  }
  set tile($pair) $edges
}

# ROWS
set site_dbu [expr {round(0.054 * $dbu)}]
set row_origin {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set row_origin $y [$row getOrient]
}
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} { continue }
  set box [$inst getBBox]
  dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
}

# The nearest free sites to the column, clear of taps and of registers that
# are already placed in the row.
proc free_x {x y width} {
  set spans [expr {[dict exists $::taps $y] ? [dict get $::taps $y] : {}}]
  for {set step 0} {$step < 80} {incr step} {
    set shift [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $::site_dbu}]
    set left [expr {$x + $shift}]
    set clear 1
    foreach span $spans {
      lassign $span start end
      if {$left < $end && $left + $width > $start} { set clear 0; break }
    }
    if {$clear} {
      dict lappend ::taps $y [list $left [expr {$left + $width}]]
      return $left
    }
  }
  error "no free site near column $x in row $y"
}

# COLUMNS
# Bands of columns grow from the SRAMs towards the die centre line. The band
# width follows from the height that is left before that line.
set row_dbu [expr {round(0.27 * $dbu)}]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set centre_y [expr {$die_height / 2.0}]
set core_box [$block getCoreArea]
set core_y1 [expr {[$core_box yMin] / double($dbu)}]
set core_y2 [expr {[$core_box yMax] / double($dbu)}]
set layouts {}
foreach {pair slices} $pair_slices {
  lassign $tile($pair) tile_x1 tile_y1 tile_x2 tile_y2
  set north [expr {$tile_y1 > $centre_y}]
  set room [expr {($north ? $tile_y1 - $centre_y : $centre_y - $tile_y2) - $macro_halo_y - $tile_gap - $centre_gap}]
  set slice_columns {}
  set widest 0
  set bits 0
  foreach slice $slices {
    set columns {}
    foreach register $column_order {
      set words {}
      foreach entry [dict get $register_words $slice] {
        lassign $entry name word bit inst
        if {$name eq $register} { dict lappend words $word [list $bit $inst] }
      }
      foreach word [lsort -integer [dict keys $words]] {
        lappend columns [list $register [lsort -integer -index 0 [dict get $words $word]]]
        set bits [expr {max($bits, [llength [dict get $words $word]])}]
      }
    }
    dict set slice_columns $slice $columns
    set widest [expr {max($widest, [llength $columns])}]
  }

  # Each slice's columns go into bands, from the SRAMs towards the centre line:
  # one band for each group of column_bands, or bands of equal height.
  set slice_bands {}
  if {[llength $column_bands]} {
    dict for {slice columns} $slice_columns {
      set grouped {}
      foreach group $column_bands {
        lappend grouped [lmap column $columns {expr {[lindex $column 0] in $group ? [lindex $column 1] : [continue]}}]
      }
      dict set slice_bands $slice $grouped
    }
  } else {
    set band_height [expr {$bits * $bit_rows * 0.27 + $band_gap}]
    set count [expr {max(1, int(floor(($room + $band_gap) / $band_height)))}]
    set per_band [expr {int(ceil($widest / double($count)))}]
    dict for {slice columns} $slice_columns {
      set grouped [lrepeat $count {}]
      set index 0
      foreach column $columns {
        set band [expr {$index / $per_band}]
        lset grouped $band [concat [lindex $grouped $band] [list [lindex $column 1]]]
        incr index
      }
      dict set slice_bands $slice $grouped
    }
  }

  # Band heights follow the tallest column of each band.
  set heights {}
  set band_bits {}
  set per_band 0
  foreach band [lindex [dict values $slice_bands] 0] {
    set tallest 0
    foreach column $band { set tallest [expr {max($tallest, [llength $column])}] }
    lappend band_bits $tallest
    lappend heights [expr {$tallest * $bit_rows * 0.27 + $band_gap}]
  }
  dict for {slice grouped} $slice_bands {
    foreach band $grouped { set per_band [expr {max($per_band, [llength $band])}] }
  }
  set slice_width [expr {$per_band * $column_pitch}]
  if {$slice_arrangement eq "stack"} {
    # The stack grows from the core edge that the tile stands on, beside the tile on the side of the
    # die's vertical centre line.
    set stack_height [expr {[llength $slices] * [tcl::mathop::+ {*}$heights] + ([llength $slices] - 1) * $slice_gap}]
    if {$stack_height > ($core_y2 - $core_y1) / 2.0 - $centre_gap + 1e-6} {
      error "the slice stack of pair $pair needs $stack_height um, more than half the core height"
    }
    set total_width $slice_width
    if {($tile_x1 + $tile_x2) / 2.0 < $die_width / 2.0} {
      set left [expr {$tile_x2 + $macro_halo_x + $tile_gap}]
    } else {
      set left [expr {$tile_x1 - $macro_halo_x - $tile_gap - $slice_width}]
    }
  } else {
    if {[tcl::mathop::+ {*}$heights] > $room + $band_gap + 1e-6} {
      error "the slice bands of pair $pair need [tcl::mathop::+ {*}$heights] um of the $room um between the SRAMs and the centre line"
    }
    set total_width [expr {[llength $slices] * ($slice_width + $slice_gap) - $slice_gap}]
    set left [expr {($tile_x1 + $tile_x2 - $total_width) / 2.0}]
  }
  puts [format "columns: pair %d, %d bands of at most %d columns, %.2f um wide from %.2f" $pair [llength $heights] $per_band $total_width $left]
  dict set layouts $pair [list $north $left $total_width $slice_width $heights $band_bits $slice_bands]
}

# The two blocks on one edge move apart where they meet, within the core.
foreach {west east} {0 2 1 3} {
  if {$slice_arrangement eq "stack"} { break }
  if {![dict exists $layouts $west] || ![dict exists $layouts $east]} { continue }
  set west_left [lindex [dict get $layouts $west] 1]
  set east_left [lindex [dict get $layouts $east] 1]
  set west_width [lindex [dict get $layouts $west] 2]
  set east_width [lindex [dict get $layouts $east] 2]
  set overlap [expr {$west_left + $west_width + $slice_gap - $east_left}]
  if {$overlap > 0} {
    set west_left [expr {max($core_margin, $west_left - $overlap / 2.0)}]
    set east_left [expr {$west_left + $west_width + $slice_gap}]
  }
  set east_left [expr {min($east_left, $die_width - $core_margin - $east_width)}]
  if {$east_left < $west_left + $west_width} { error "the slices of pairs $west and $east do not fit side by side" }
  dict set layouts $west [lreplace [dict get $layouts $west] 1 1 $west_left]
  dict set layouts $east [lreplace [dict get $layouts $east] 1 1 $east_left]
}

set sites {}
dict for {pair layout} $layouts {
  lassign $layout north slice_x total_width slice_width heights band_bits slice_bands
  lassign $tile($pair) tile_x1 tile_y1 tile_x2 tile_y2
  set stack_offset 0.0
  set slice_index 0
  dict for {slice grouped} $slice_bands {
    set offset 0.0
    set band_heights $heights
    set band_tallest $band_bits
    # In a stack the second slice turns its bands round, so both tap bands face the gap between the slices.
    if {$slice_arrangement eq "stack" && $slice_index % 2} {
      set grouped [lreverse $grouped]
      set band_heights [lreverse $heights]
      set band_tallest [lreverse $band_bits]
    }
    foreach band $grouped height $band_heights tallest $band_tallest {
      set place 0
      foreach column $band {
        set x [expr {round(($slice_x + $place * $column_pitch) / 0.054) * $site_dbu}]
        if {$slice_arrangement eq "stack" && $north} {
          set top [expr {$core_y2 - $stack_offset - $offset}]
          set base_row [expr {int(floor(($top - $tallest * $bit_rows * 0.27) / 0.27))}]
        } elseif {$slice_arrangement eq "stack"} {
          set base_row [expr {int(ceil(($core_y1 + $stack_offset + $offset) / 0.27))}]
        } elseif {$north} {
          set top [expr {$tile_y1 - $macro_halo_y - $tile_gap - $offset}]
          set base_row [expr {int(floor(($top - $tallest * $bit_rows * 0.27) / 0.27))}]
        } else {
          set base_row [expr {int(ceil(($tile_y2 + $macro_halo_y + $tile_gap + $offset) / 0.27))}]
        }
        foreach entry $column {
          lassign $entry bit inst
          set y [expr {($base_row + $bit * $bit_rows) * $row_dbu}]
          set cell_x [free_x $x $y [[$inst getMaster] getWidth]]
          $inst setOrient [dict get $row_origin $y]
          $inst setLocation $cell_x $y
          $inst setPlacementStatus FIRM
          lappend sites [list [plain_name $inst] [expr {$cell_x / $site_dbu}] [expr {$y / $row_dbu}] [dict get $row_origin $y]]
        }
        incr place
      }
      set offset [expr {$offset + $height}]
    }
    if {$slice_arrangement eq "stack"} {
      set stack_offset [expr {$stack_offset + $offset + $slice_gap}]
    } else {
      set slice_x [expr {$slice_x + $slice_width + $slice_gap}]
    }
    incr slice_index
  }
}

# SITE MAP
set map [open $flow_dir/slice_sites.txt w]
puts $map "# Generated by flow/columns.tcl: instance, site column, row and orientation of each slice register."
foreach site [lsort -dictionary -index 0 $sites] { puts $map [join $site " "] }
close $map
puts "columns: [llength $sites] slice registers fixed"
