# Gorlitz-SAB macro clock taps

# Each macro clock pin that clock_tree.tcl took off the trees gets its own
# BUFx12, fed from the net of a buffer input of its domain's tree. The point
# is chosen so that the macro is 30 to 45 ps ahead of the flops that drive it
# at the fast corner, which keeps hold at the macro inputs to about one
# buffer, and the latest such point keeps the slow corner within the 80 ps
# skew. The tap buffer stands in the first row at the mouth of the macro's
# pin channel, since the channels between facing macros have no rows, and a
# second BUFx12 beside the tree point drives the wire to it. Placed at the
# tree point alone, the tap buffer drove up to 80 um of wire into the 25 fF
# pin and arrived 54 to 108 ps after the point. Fed straight from the tree
# net, the wire to the mouth loaded the upper tree levels and made every
# core register 80 to 100 ps later.
# Timing repair follows in a session of its own (cts_repair.tcl), because
# reading the SDC again here, after the parasitics, crashes OpenSTA.

# Hooks are sourced inside a procedure, so the state that the procedures
# below share is global.
set block [ord::get_db_block]

# check that scan_clk reaches the three clock muxes with no tree buffer
set port_net [[$block findBTerm scan_clk] getNet]
set port_buffer [[lindex [$port_net getITerms] 0] getInst]
set scan_loads {}
foreach iterm [[[$port_buffer findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend scan_loads [[$iterm getInst] getName]
  }
}
if {[llength $scan_loads] != 3 || [llength [lsearch -all -regexp $scan_loads {u_(core|link|ring)_mux[./]u_cell$}]] != 3} {
  error "clock plan: scan_clk port buffer drives $scan_loads, not the three clock muxes"
}
puts "clock plan: scan_clk drives the three clock muxes from [$port_buffer getName]"
set ::tap_block $block
set ::tap_dbu [$block getDbUnitsPerMicron]
set ::tap_lead_low 30.0
set ::tap_lead_high 45.0
set ::tap_reach 80.0
set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) end]
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# latest arrival of a clock's rising edge at a pin, in ps
proc tap_arrival {pin clock corner} {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> path_corner path_clock]} {
        continue
      }
      if {$path_corner ne $corner || $path_clock ne $clock} {
        continue
      }
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
  }
  return $latest
}

# sta pin of a database pin
proc tap_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# centre of a pin in um
proc tap_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::tap_dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::tap_dbu}]]
}

# List the input of every tree buffer from the clock mux down, with its
# arrival at the fast corner. A tap placed beside such an input joins its
# net and arrives about as early.
set ::tap_trees [dict create]
foreach entry $::clock_macro_pins {
  lassign $entry macro pin root
  if {[dict exists $::tap_trees $root]} {
    continue
  }
  set root_net [$block findNet $root]
  set driver [$root_net getFirstOutput]
  if {![regexp {u_(core|link|ring)_mux[./]u_cell$} [[$driver getInst] getName] -> domain]} {
    error "clock plan: net $root is not driven by a clock mux"
  }
  set clock ${domain}_clk
  set points {}
  set queue [list $root_net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      # the builder's dummy loads drive nothing
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set time [tap_arrival [tap_pin $iterm] $clock $fast]
      if {$time ne ""} {
        lappend points [list $net $time {*}[tap_point $iterm]]
      }
      lappend queue [$output getNet]
    }
  }
  dict set ::tap_trees $root [list $clock $points]
  puts "clock plan: $domain tree has [llength $points] buffer inputs from $root down"
}

# first row clear of every macro and its halo, from a pin towards the core's
# middle, in um
proc tap_mouth {inst iterm} {
  lassign [tap_point $iterm] x y
  set core [$::tap_block getCoreArea]
  set upward [expr {$y < ([$core yMin] + [$core yMax]) / 2.0 / $::tap_dbu}]
  # rows keep 2 um from a macro's top and bottom (MACRO_ROWS_HALO_Y), which
  # this stage does not see
  set halo 2.3
  set box [$inst getBBox]
  set mouth [expr {$upward ? [$box yMax] / double($::tap_dbu) + $halo : [$box yMin] / double($::tap_dbu) - $halo}]
  for {set moved 1} {$moved} {} {
    set moved 0
    foreach other [$::tap_block getInsts] {
      if {![[$other getMaster] isBlock]} {
        continue
      }
      set other_box [$other getBBox]
      set left [expr {[$other_box xMin] / double($::tap_dbu) - 1.0}]
      set right [expr {[$other_box xMax] / double($::tap_dbu) + 1.0}]
      set bottom [expr {[$other_box yMin] / double($::tap_dbu) - $halo}]
      set top [expr {[$other_box yMax] / double($::tap_dbu) + $halo}]
      if {$x > $left && $x < $right && $mouth > $bottom && $mouth < $top} {
        set mouth [expr {$upward ? $top : $bottom}]
        set moved 1
      }
    }
  }
  return [list $x $mouth]
}

# add a buffer at each macro clock pin and find the flops that the pin must lead
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set taps {}
set count 0
foreach entry $::clock_macro_pins {
  lassign $entry macro pin root
  set inst [$block findInst $macro]
  set clock_iterm [$inst findITerm $pin]
  set clock [lindex [dict get $::tap_trees $root] 0]
  set side [string index $pin 0]
  set inputs {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [regexp {clk$} $name] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {$side eq "c" || [string index $name 0] eq $side} {
      lappend inputs [tap_pin $iterm]
    }
  }
  set launch ""
  set starts [expr {[llength $inputs] ? [get_fanin -to $inputs -startpoints_only -flat] : {}}]
  foreach start $starts {
    if {[catch {sta::sta_to_db_pin $start} start_iterm] || $start_iterm eq "NULL"} {
      continue
    }
    set flop_clock [[$start_iterm getInst] findITerm CLK]
    if {$flop_clock eq "NULL"} {
      continue
    }
    set time [tap_arrival [tap_pin $flop_clock] $clock $fast]
    if {$time ne "" && ($launch eq "" || $time < $launch)} {
      set launch $time
    }
  }
  if {$launch eq ""} {
    error "clock plan: no flop drives $macro on its $pin side"
  }

  # place the buffer at the mouth of the pin's channel
  set buffer [odb::dbInst_create $block $buffer_master clock_tap_$count]
  lassign [tap_mouth $inst $clock_iterm] mouth_x mouth_y
  $buffer setLocation [expr {int($mouth_x * $::tap_dbu)}] [expr {int($mouth_y * $::tap_dbu)}]
  $buffer setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block clock_tap_${count}_net]
  $tap_net setSigType CLOCK
  [$buffer findITerm Y] connect $tap_net
  $clock_iterm connect $tap_net

  # add the feed buffer, which tap_choose places at the tree point
  set feed [odb::dbInst_create $block $buffer_master clock_tap_${count}_feed]
  $feed setLocation [expr {int($mouth_x * $::tap_dbu)}] [expr {int($mouth_y * $::tap_dbu)}]
  $feed setPlacementStatus PLACED
  set feed_net [odb::dbNet_create $block clock_tap_${count}_feed_net]
  $feed_net setSigType CLOCK
  [$feed findITerm Y] connect $feed_net
  [$buffer findITerm A] connect $feed_net
  lappend taps [list $macro $pin $root $clock $launch $feed 30.0 0.0 0.0 0.0]
  incr count
}

# Feed each buffer from the latest point within reach of its channel's mouth
# that still leaves the lead. Without one, take the earliest point within
# reach and leave the rest to hold repair.
proc tap_choose {tap} {
  lassign $tap macro pin root clock launch feed delay
  set clock_iterm [[$::tap_block findInst $macro] findITerm $pin]
  lassign [tap_point $clock_iterm] pin_x pin_y
  set buffer [[[$clock_iterm getNet] getFirstOutput] getInst]
  set location [$buffer getBBox]
  set x [expr {[$location xMin] / double($::tap_dbu)}]
  set y [expr {[$location yMin] / double($::tap_dbu)}]
  set pin_length [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
  set best ""
  set earliest ""
  foreach point [lindex [dict get $::tap_trees $root] 1] {
    lassign $point net time point_x point_y
    set length [expr {abs($point_x - $x) + abs($point_y - $y)}]
    if {$length > $::tap_reach} {
      continue
    }
    if {$earliest eq "" || $time < [lindex $earliest 1]} {
      set earliest $point
    }
    # M5 wire of 19 ohm and 0.17 fF a micron from the feed buffer to the tap
    # buffer's input and from the tap buffer into the 25 fF pin, plus both
    # buffers
    set expected [expr {$delay + 0.0193 * $length * (5.0 + 0.17 * $length / 2) \
      + 0.0193 * $pin_length * (25.0 + 0.17 * $pin_length / 2)}]
    if {$launch - $time - $expected < $::tap_lead_low} {
      continue
    }
    if {$best eq "" || $time > [lindex $best 1]} {
      set best $point
    }
  }
  if {$best eq ""} {
    set best $earliest
    puts [format "clock plan: %s/%s has no tree point %.0f ps ahead of its flops at %.1f ps, takes one at %.1f ps" \
      $macro $pin $::tap_lead_low $launch [lindex $best 1]]
  }
  if {$best eq ""} {
    error "clock plan: no tree point within $::tap_reach um of $macro/$pin"
  }
  set input [$feed findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect [lindex $best 0]
  $feed setLocation [expr {int([lindex $best 2] * $::tap_dbu)}] [expr {int([lindex $best 3] * $::tap_dbu)}]
  set length [expr {abs([lindex $best 2] - $x) + abs([lindex $best 3] - $y)}]
  return [lreplace $tap 7 9 [lindex $best 1] $length $pin_length]
}

# measure each macro's lead and the delay from its tree point
proc tap_measure {taps corner} {
  set measured {}
  foreach tap $taps {
    lassign $tap macro pin root clock launch buffer delay source
    set arrival [tap_arrival [get_pins "$macro/$pin"] $clock $corner]
    if {$arrival eq ""} {
      puts "clock plan: $macro/$pin has no $clock arrival at $corner"
      set arrival $launch
    }
    lappend measured [list $tap [expr {$launch - $arrival}] [expr {$arrival - $source}] $arrival]
  }
  return $measured
}

# choose, measure, and choose again where the lead missed its window
set chosen {}
foreach tap $taps {
  lappend chosen [tap_choose $tap]
}
estimate_parasitics -placement
sta::worst_slack_cmd max
set retry 0
set taps {}
foreach item [tap_measure $chosen $fast] {
  lassign $item tap lead delay
  if {$lead < $::tap_lead_low || $lead > $::tap_lead_high} {
    lassign [lrange $tap 8 9] length pin_length
    set buffer_delay [expr {max(5.0, $delay - 0.0193 * $length * (5.0 + 0.17 * $length / 2) \
      - 0.0193 * $pin_length * (25.0 + 0.17 * $pin_length / 2))}]
    set tap [tap_choose [lreplace $tap 6 6 $buffer_delay]]
    incr retry
  }
  lappend taps $tap
}
puts "clock plan: $count macro clock taps, $retry chosen again after measuring"

# legalize the tap buffers and connect their supplies
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
sta::worst_slack_cmd max

# report each tap
puts [format "clock plan: %-64s %-8s %9s %9s %9s" "macro clock pin" clock "lead fast" "tap delay" "slow"]
foreach item [tap_measure $taps $fast] slow_item [tap_measure $taps $slow] {
  lassign $item tap lead delay
  lassign $tap macro pin root clock
  puts [format "clock plan: %-64s %-8s %9.1f %9.1f %9.1f" "$macro/$pin" $clock $lead $delay [lindex $slow_item 3]]
}
