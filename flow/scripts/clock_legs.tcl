# Gorlitz-SAB macro clock legs on M5

# Sourced by the legs session of eco.tcl, on the router's result (ECO_DB),
# before the clock tuning; writes ECO_RESULT when it routed a leg again.
#
# The last leg of a macro clock chain runs from the tap at the mouth of the
# macro's pin channel along the macro's edge to its clock pin (M4, on the
# edge). The global router puts the vertical legs on M3, which costs it two
# vias fewer than M5 from a cell pin, and M3 has 36.3 ohm a micron against
# M5's 19.3 (the platform's setRC.tcl). On final-9 the 24.6 um M3 leg from
# clock_tap_31 to data buffer g_data[6] took 19.8 ps at FF and 20.9 ps at
# SS from the tap's output to the pin, and the 34.2 um legs of the
# accumulator's read clocks 32.5 ps and 26.1 ps at FF (runs/cts_twelfth.rst).
# Wire delay is the same at both corners, so such a pin is late at FF for
# its time at SS, and the lead over its driving flops at FF is short while
# the skew floor at SS binds. Routed on M5 by this session on route-9 (run
# eco-15), the pins of g_data[6], g_data[2] and the g_state[1] read clock
# came 4.1, 1.9 and 10.6 ps earlier at FF.
#
# Each leg from a clock buffer to a macro clock pin that runs at least
# leg_min um, mostly upright, with more than half of its wire on M1 to M3,
# loses its wires and gets route guides of its own: a stack from M1 to M4
# over the buffer's pin, M4 along the buffer's row to the channel column
# beside the macro's edge, M5 up or down that column and the next one
# (leg_columns wide), and M4 along the pin's row to the pin. The detailed
# router then routes those nets within them. The clock session that
# follows reads the legs' new parasitics (eco.tcl extracts first) and tunes
# the chains to them.

fconfigure stdout -buffering line
set leg_min 10.0
set leg_columns 2

read_db $::env(ECO_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# wire length of a routed net per layer, in database units
proc leg_wire_by_layer {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION ||
        $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {$last ne ""} {
        dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getLayer] getName]
    }
  }
  return $lengths
}

proc leg_layers_text {net} {
  set parts {}
  foreach {layer length} [leg_wire_by_layer $net] {
    lappend parts [format "%s %.1f" $layer [expr {double($length) / $::dbu}]]
  }
  return [join $parts ", "]
}

# The global router's cell grid, read from the guides of the design's nets:
# the smallest guide is one cell, and every guide starts on the grid.
set gcell 0
set seen 0
set grid_x ""
set grid_y ""
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set size [expr {min([$box dx], [$box dy])}]
    if {$size > 0 && ($gcell == 0 || $size < $gcell)} {
      set gcell $size
      set grid_x [$box xMin]
      set grid_y [$box yMin]
    }
  }
  if {$gcell > 0 && [incr seen] > 200} {
    break
  }
}
if {$gcell == 0} {
  error "clock legs: the database holds no route guides"
}
set grid_x [expr {$grid_x % $gcell}]
set grid_y [expr {$grid_y % $gcell}]
puts [format "clock legs: route guide cell %.3f um" [expr {double($gcell) / $dbu}]]

proc cell_of {x y} {
  list [expr {($x - $::grid_x) / $::gcell}] [expr {($y - $::grid_y) / $::gcell}]
}

# a guide over columns c0..c1 and rows r0..r1 of the grid
proc add_guide {net layer via c0 r0 c1 r1 {term 0}} {
  set box [odb::new_Rect [expr {$::grid_x + min($c0, $c1) * $::gcell}] [expr {$::grid_y + min($r0, $r1) * $::gcell}] \
    [expr {$::grid_x + (max($c0, $c1) + 1) * $::gcell}] [expr {$::grid_y + (max($r0, $r1) + 1) * $::gcell}]]
  set guide [odb::dbGuide_create $net [$::tech findLayer $layer] [$::tech findLayer $via] $box 0]
  if {$term} {
    $guide setIsConnectedToTerm 1
  }
}

# the legs
set legs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^[wr]?clk$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set total 0
    set lower 0
    foreach {layer length} [leg_wire_by_layer $net] {
      incr total $length
      if {$layer in {M1 M2 M3}} {
        incr lower $length
      }
    }
    lassign [$driver getAvgXY] ok dx dy
    lassign [$iterm getAvgXY] ok px py
    set upright [expr {abs($py - $dy) > abs($px - $dx)}]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$total < $leg_min * $dbu || !$upright || 2 * $lower <= $total} {
      continue
    }
    lappend legs [list $net $driver $iterm $name]
  }
}
puts "clock legs: [llength $legs] legs to route on M5"
if {[llength $legs] == 0} {
  exit
}

# the wires of each pin without access point, as in finish_edits of eco.tcl
set cleared 0
if {[info exists ::env(ECO_CLEAR_PINS)]} {
  foreach pin $::env(ECO_CLEAR_PINS) {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      puts "clock legs: no pin $pin in the design, passed over"
      continue
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
}

foreach leg $legs {
  lassign $leg net driver iterm name
  puts [format "clock legs: %-72s from %-24s was %s" $name [[$driver getInst] getName] [leg_layers_text $net]]
  lassign [$driver getAvgXY] ok dx dy
  lassign [$iterm getAvgXY] ok px py
  lassign [cell_of $dx $dy] dc dr
  lassign [cell_of $px $py] pc pr
  # the channel beside the macro's pin edge
  set macro [[$iterm getInst] getBBox]
  if {abs($px - [$macro xMin]) < abs($px - [$macro xMax])} {
    set side -1
  } else {
    set side 1
  }
  set ac [expr {$pc + $side}]
  set far [expr {$ac + $side * ($leg_columns - 1)}]
  $net clearGuides
  odb::dbWire_destroy [$net getWire]
  add_guide $net M1 M2 $dc $dr $dc $dr 1
  add_guide $net M2 M3 $dc $dr $dc $dr
  add_guide $net M3 M4 $dc $dr $dc $dr
  add_guide $net M4 M5 $dc $dr $ac $dr
  add_guide $net M5 M5 $ac $dr $far $pr
  add_guide $net M4 M5 $ac $pr $pc $pr 1
}
puts "clock legs: cleared the wires of [llength $legs] legs and of $cleared nets of pins without access"

set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_legs_drc.rpt -verbose 1
set markers [detailed_route_num_drvs]
if {$markers > 0} {
  error "clock legs: detailed route left $markers markers"
}
foreach leg $legs {
  lassign $leg net driver iterm name
  puts [format "clock legs: %-72s now %s" $name [leg_layers_text $net]]
}
write_db $::env(ECO_RESULT)
puts "clock legs: wrote [file tail $::env(ECO_RESULT)]"
