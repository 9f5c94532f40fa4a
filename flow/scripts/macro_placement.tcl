# Gorlitz-SAB macro placement

# Every macro has its pins on its west edge on M4. R0 keeps them west and MY
# turns them east. Facing pairs share one pin channel. Back-to-back macros
# stand a small gap apart, and the rows in both are cut by the row halo.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Return the macros of one master whose names match a pattern, sorted by name.
proc find_macros_of {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "macro placement: $count $master matching '$pattern' expected, found [llength $found]: $found"
  }
  return [lsort -dictionary $found]
}

# Place one macro with its lower left corner at x y, on the manufacturing grid.
# Place a macro and move it by less than a track towards the core's middle,
# so that its M4 pins lie on the M4 routing tracks. Off the tracks, the
# detailed router finds no access to them (DRT-0418, then DRT-0255).
proc put_macro {name x y orientation} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set dbu [$block getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [$tracks getGridPatternY 0] origin count step
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      set offset [expr {(([$box yMin] + [$box yMax]) / 2 - $origin) % $step}]
      set core [$block getCoreArea]
      set upward [expr {[$box yMin] < ([$core yMin] + [$core yMax]) / 2}]
      set shift [expr {$offset == 0 ? 0 : ($upward ? $step - $offset : -$offset)}]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu) + $shift}]
      break
    }
  }
  set y [expr {double([lindex [$inst getLocation] 1]) / $dbu}]
  $inst setPlacementStatus FIRM
  puts [format "macro placement: %-60s %-4s %8.3f %8.3f" $name $orientation $x $y]
}

set near_tracker [find_macros_of fakeram_256x64 *near* 1]
set far_tracker [find_macros_of fakeram_256x64 *far* 2]
set accumulator [find_macros_of fakeregfile_128x64 * 4]
set data_buffer [find_macros_of fakeram7_128x64 * 9]

# The receive FIFO is the one written on link_clk.
set transmit_fifo {}
set receive_fifo {}
foreach fifo [find_macros_of fakeregfile_64x64 * 8] {
  set write_clocks {}
  foreach clock [get_property [get_pins $fifo/wclk] clocks] {
    lappend write_clocks [get_name $clock]
  }
  if {"link_clk" in $write_clocks} {
    lappend receive_fifo $fifo
  } else {
    lappend transmit_fifo $fifo
  }
}
if {[llength $transmit_fifo] != 4 || [llength $receive_fifo] != 4} {
  error "macro placement: FIFOs by write clock: [llength $transmit_fifo] transmit, [llength $receive_fifo] receive"
}

set ram_width 16.72
set ram_height 42.0
set line_width 16.72
set line_height 21.6
set regfile_width 8.36
set regfile_height 33.6
set fifo_height 28.0

# South row, west to east: receive FIFO, transmit FIFO, data buffer. It has
# seven pin channels and five back-to-back gaps, and the channels take what
# is left of the core width, so that both ends stand flush with the core.
set gap 2.0
set row_macros [expr {8 * $regfile_width + 5 * $line_width}]
set channel [expr {($core_right - $core_left - $row_macros - 5 * $gap) / 7}]
if {$channel < 5.0} {
  error [format "macro placement: pin channel %.2f um is under 5 um" $channel]
}
puts [format "macro placement: pin channels %.3f um" $channel]

# place each FIFO group as two facing pairs
set x $core_left
foreach fifo [concat $receive_fifo $transmit_fifo] orientation {MY R0 MY R0 MY R0 MY R0} {
  put_macro $fifo $x $core_bottom $orientation
  if {$orientation eq "MY"} {
    set x [expr {$x + $regfile_width + $channel}]
  } else {
    set x [expr {$x + $regfile_width + $gap}]
  }
}

# The fifth data buffer column holds one macro, which faces the last FIFO's
# back across a channel. The other four columns form two facing pairs, each
# column two macros high. Abutted, the lower macro's top pin stood within the
# M4 spacing of the upper one (four router markers), so the upper macro stands
# nine M4 tracks higher.
set stack_gap 0.432
set x [expr {$x - $gap + $channel}]
put_macro [lindex $data_buffer 8] $x $core_bottom R0
set x [expr {$x + $line_width + $gap}]
foreach {bottom top} [lrange $data_buffer 0 7] orientation {MY R0 MY R0} {
  put_macro $bottom $x $core_bottom $orientation
  put_macro $top $x [expr {$core_bottom + $line_height + $stack_gap}] $orientation
  if {$orientation eq "MY"} {
    set x [expr {$x + $line_width + $channel}]
  } else {
    set x [expr {$x + $line_width + $gap}]
  }
}

# North row: the near tracker in the north-west corner, facing east
put_macro [lindex $near_tracker 0] $core_left [expr {$core_top - $ram_height}] MY

# The far trackers form a facing pair in the north-east corner, and the
# accumulator's two pairs stand west of them above the combiner.
set x [expr {$core_right - $ram_width}]
put_macro [lindex $far_tracker 0] $x [expr {$core_top - $ram_height}] R0
set x [expr {$x - $channel - $ram_width}]
put_macro [lindex $far_tracker 1] $x [expr {$core_top - $ram_height}] MY
foreach {west east} $accumulator {
  set x [expr {$x - $gap - $regfile_width}]
  put_macro $east $x [expr {$core_top - $regfile_height}] R0
  set x [expr {$x - $channel - $regfile_width}]
  put_macro $west $x [expr {$core_top - $regfile_height}] MY
}
