# Gorlitz-SAB leaf buffer sizes over the early driving flops of macro
# clock pins

# Sourced by clock_eco.tcl when ECO_CLOCK_SIZE is set, after its threshold
# voltage moves, in the same session and with its arrivals, sinks, drivers
# and limits. On final-8 eight macro clock pins still led their driving
# flops by less than 25 ps at FF (runs/cts_ninth.rst). Every leaf buffer
# over their early driving flops was already at its slowest flavour (R),
# and those flops arrived at 306 to 318 ps at SS against the latest core
# sink at 325.1 ps, so they could arrive later without adding to insertion
# delay or skew. Five of the pins could not arrive earlier either: their
# chains were at their fastest flavour, or they stood within 6 ps of the
# skew floor at SS. A BUFx2 between such a leaf and its early flops added
# 17 to 20 ps at FF and about 30 ps at SS, which took every flop past the
# latest sink (a trial on final-8).
#
# First, the chains of the core pins still short of lead_limit +
# size_margin that start at the core trunk (worst first, at most
# start_limit) move onto a second copy of the core mux, and the copy's cell
# and the chains' flavours are chosen together:
#   start   the copy is tried as each of start_masters; for each, every
#           moved chain takes the flavours that make its pin earliest at FF
#           while it stays at least lead_margin above the skew floor at SS;
#           a pin that stays and falls below the floor or loses lead takes
#           its flavours again, and its start cell a slower flavour where
#           that is not enough; the copy that leaves the largest least lead
#           over the moved pins is kept, provided no sink of the domain
#           falls below the floor or passes the latest sink, no pin that
#           stays falls short of the lead where it met it, and setup stays
#           at setup_floor.
# The far chains' 100 to 140 um legs are wire delay, the same at both
# corners, so their pins are late at FF for their time at SS, while the
# flops that drive them, behind cell delay, are early at FF for theirs
# (runs/cts_eleventh.rst). A start without the trunk stage, slowed back to
# the floor by slower flavours, whose delay grows more from FF to SS than a
# wire's, trades the one for the other. On route-9 (run eco-14) the five
# short chains at the trunk came to 25.9 to 32.3 ps at the estimate,
# against 16.2 to 25.9 ps, before the sizing below. The chains of the first
# copy stay there: moved as well, in a dry run on route-9, they lost lead,
# since a second copy with eight feeds is no earlier than the first.
#
# Then, for each macro clock pin short of its lead, in order of its lead:
#   chain   each buffer of its clock chain (tap and feed) is tried as every
#           buffer from BUFx2 to BUFx24 in every flavour, and keeps the one
#           that makes the pin earliest at FF while it stays at or above
#           the skew floor at SS; a buffer whose nets run mostly on M6 and
#           M7 keeps its size, since routed again they may fall to M4;
#   leaf    each leaf buffer over its driving flops that arrive less than
#           lead_limit + size_margin after it at FF is tried as every buffer
#           from BUFx2 to BUFx12, in its own flavour and the slower ones,
#           and keeps the one that brings those flops to lead_limit +
#           size_margin with the least latest arrival at SS, or else the
#           one that brings them closest.
# A buffer's delay does not fall with its size (BUFx10 is faster than
# BUFx12, BUFx6f than BUFx8, on final-8), so every choice is measured.
# Every choice keeps the limits: no sink measured with it later than the
# latest sink of its domain less size_guard at either corner, or than it
# was already if it was later than that; setup at SS at least setup_floor.
# A leaf's input load moves the other leaves under the same parent, so they
# are measured with it. A buffer of another size has its pins elsewhere,
# so its nets are routed again (finish_edits of eco.tcl), and eco.tcl
# extracts the result and runs the threshold voltage tuning once more
# against its own parasitics. Until then the nets keep their old
# parasitics; size_guard and size_margin cover the change.

set size_margin 2.0
set size_guard 2.0
set start_limit 8
set start_masters {AO22x2_ASAP7_75t_SL AO22x2_ASAP7_75t_L AO22x2_ASAP7_75t_R
  AO22x1_ASAP7_75t_SL AO22x1_ASAP7_75t_L AO22x1_ASAP7_75t_R}
set started 0
set leaf_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12}
set chain_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set resized [dict create]
set upper_kept [dict create]
set edits_open 0

# the buffers a cell may become: each of sizes, in the flavours from its
# own (or SL) to R
proc size_choices {inst sizes from_own} {
  if {![regexp {^(BUFx\S+)_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> base vt]} {
    return {}
  }
  set start [expr {$from_own ? [lsearch -exact $::flavours $vt] : 0}]
  set choices {}
  foreach flavour [lrange $::flavours $start end] {
    foreach size $sizes {
      lappend choices ${size}_ASAP7_75t_$flavour
    }
  }
  return $choices
}

# the sinks under a buffer, through buffers; a buffer that drives nothing
# (the tree's dummy loads) ends its branch
proc size_sinks {inst} {
  set found {}
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    set output [$current findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set name "[$load getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $::sinks $name]} {
        lappend found $name
      } elseif {[flavour $load] ne ""} {
        lappend queue $load
      }
    }
  }
  return $found
}

# the caps of the measured sinks: the latest sink of the domain less
# size_guard, or a sink's own time where it was later already
proc size_caps {measured tree} {
  set caps [dict create]
  foreach name $measured {
    lassign [dict get $::times $name] time_fast time_slow
    dict set caps $name [list \
      [expr {max($time_fast, [dict get $::latest $tree $::fast] - $::size_guard)}] \
      [expr {max($time_slow, [dict get $::latest $tree $::slow] - $::size_guard)}]]
  }
  return $caps
}
# the measured sinks against their caps and setup (the reason for a miss
# in ::size_why)
proc size_ok {caps} {
  foreach {name cap} $caps {
    lassign [dict get $::times $name] time_fast time_slow
    if {$time_fast > [lindex $cap 0] + 0.05 || $time_slow > [lindex $cap 1] + 0.05} {
      set ::size_why [format "%s at %.1f ps fast, %.1f ps slow" $name $time_fast $time_slow]
      return 0
    }
  }
  set setup [setup_slack]
  set ::size_why [format "setup %.1f ps at %s" $setup $::slow]
  return [expr {$setup >= $::setup_floor}]
}

proc open_edits {} {
  if {!$::edits_open} {
    set ::old_cells [begin_edits]
    set ::edits_open 1
  }
}

# wire length of a routed net per layer, in database units
proc wire_by_layer {net} {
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

# A chain buffer whose nets run mostly on M6 and M7 keeps its size. In the
# first trial (eco-10) the router took the 100 um legs from the feeds of
# data buffers g_data[6] and g_data[7] to their taps from M6 to M4, with 56
# and 76 vias against 10 and 12, and g_data[6] lost 13 ps at FF against
# the estimate on the old wire; other legs went from M4 to M6. A leg on the
# wide upper layers has nothing to win from being routed again.
proc upper_leg {inst} {
  foreach pin {A Y} {
    set net [[$inst findITerm $pin] getNet]
    set total 0
    set upper 0
    foreach {layer length} [wire_by_layer $net] {
      incr total $length
      if {$layer in {M6 M7}} {
        incr upper $length
      }
    }
    if {$total > 0 && 2 * $upper > $total} {
      return [$net getName]
    }
  }
  return ""
}

# chain: the earliest pin at FF that stays at or above the floor at SS
proc size_chain {name} {
  set tree [lindex [dict get $::sinks $name] 1]
  foreach inst [chain $name] {
    set cell [$inst getName]
    set first [[$inst getMaster] getName]
    set leg [upper_leg $inst]
    if {$leg ne ""} {
      if {![dict exists $::upper_kept $cell]} {
        puts [format "clock size: chain %-24s %s kept for %s: %s runs mostly on M6 and M7" $cell $first $name $leg]
        dict set ::upper_kept $cell 1
      }
      continue
    }
    set measured [list $name]
    set caps [size_caps $measured $tree]
    set best [list [lindex [dict get $::times $name] 0] $first]
    foreach choice [size_choices $inst $::chain_sizes 0] {
      open_edits
      replace_cell $cell $choice
      measure $measured
      lassign [dict get $::times $name] time_fast time_slow
      if {$time_slow < [floor $tree] || ![size_ok $caps]} {
        continue
      }
      if {$time_fast < [lindex $best 0] - 0.05} {
        set best [list $time_fast $choice]
      }
    }
    set chosen [lindex $best 1]
    replace_cell $cell $chosen
    measure $measured
    if {$chosen ne $first} {
      dict set ::resized $cell 1
      lassign [dict get $::times $name] time_fast time_slow
      puts [format "clock size: chain %-24s %s to %s for %s: %.1f ps fast, %.1f ps slow (floor %.1f); lead %.1f ps" \
        $cell $first $chosen $name $time_fast $time_slow [floor $tree] [lead $name]]
    }
  }
}

# leaf: the early driving flops of a pin later at FF, under their leaves
proc size_leaves {name} {
  set tree [lindex [dict get $::sinks $name] 1]
  set target [expr {[lindex [dict get $::times $name] 0] + $::lead_limit + $::size_margin}]
  set groups [dict create]
  foreach flop [dict get $::drivers $name] {
    if {[lindex [dict get $::times $flop] 0] >= $target} {
      continue
    }
    set leaf [[[lindex [dict get $::sinks $flop] 3] getNet] getFirstOutput]
    if {$leaf eq "NULL" || [flavour [$leaf getInst]] eq ""} {
      continue
    }
    dict lappend groups [[$leaf getInst] getName] $flop
  }
  foreach leaf_name [lsort [dict keys $groups]] {
    set flops [dict get $groups $leaf_name]
    set leaf [$::block findInst $leaf_name]
    set parent [[[$leaf findITerm A] getNet] getFirstOutput]
    if {$parent ne "NULL" && [flavour [$parent getInst]] ne ""} {
      set measured [size_sinks [$parent getInst]]
    } else {
      set measured [size_sinks $leaf]
    }
    set caps [size_caps $measured $tree]
    set first [[$leaf getMaster] getName]
    set best ""
    set ::size_why "no choice keeps the limits"
    foreach choice [size_choices $leaf $::leaf_sizes 1] {
      open_edits
      replace_cell $leaf_name $choice
      measure $measured
      if {![size_ok $caps]} {
        continue
      }
      set earliest [tcl::mathfunc::min {*}[lmap flop $flops {lindex [dict get $::times $flop] 0}]]
      set slowest [tcl::mathfunc::max {*}[lmap sink $measured {lindex [dict get $::times $sink] 1}]]
      set score [expr {$earliest >= $target ? [list 1 [expr {-$slowest}]] : [list 0 $earliest]}]
      if {$best eq "" || [lindex $score 0] > [lindex $best 0] ||
          ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] > [lindex $best 1] + 0.05)} {
        set best [concat $score [list $choice]]
      }
    }
    set chosen [expr {$best eq "" ? $first : [lindex $best 2]}]
    replace_cell $leaf_name $chosen
    measure $measured
    set earliest [tcl::mathfunc::min {*}[lmap flop $flops {lindex [dict get $::times $flop] 0}]]
    if {$chosen ne $first} {
      dict set ::resized $leaf_name 1
      puts [format "clock size: leaf  %-24s %s to %s over %d flops for %s: earliest %.1f ps fast against %.1f; lead %.1f ps" \
        $leaf_name $first $chosen [llength $flops] $name $earliest $target [lead $name]]
    } elseif {$best eq ""} {
      puts [format "clock size: leaf  %-24s %s kept for %s: %s" $leaf_name $first $name $::size_why]
    }
  }
}

# start: short core chains onto a second copy of the core mux
proc flavour_combos {count} {
  set combos {{}}
  for {set i 0} {$i < $count} {incr i} {
    set longer {}
    foreach combo $combos {
      foreach vt $::flavours {
        lappend longer [concat $combo [list $vt]]
      }
    }
    set combos $longer
  }
  return $combos
}
# the flavours of a chain that make its pin earliest at FF at least
# lead_margin above the floor at SS, or else the slowest; the first
# flavour of each cell is kept in ::start_flavoured
proc start_flavours {name} {
  set tree [lindex [dict get $::sinks $name] 1]
  set cells [chain $name]
  foreach inst $cells {
    start_remember $inst
  }
  set best ""
  foreach combo [flavour_combos [llength $cells]] {
    foreach inst $cells vt $combo {
      swap $inst $vt
    }
    measure [list $name]
    lassign [dict get $::times $name] time_fast time_slow
    if {$time_slow >= [floor $tree] + $::lead_margin && ($best eq "" || $time_fast < [lindex $best 0] - 0.05)} {
      set best [list $time_fast $combo]
    }
  }
  set combo [expr {$best eq "" ? [lrepeat [llength $cells] R] : [lindex $best 1]}]
  foreach inst $cells vt $combo {
    swap $inst $vt
  }
}
# The new copy's inputs have no parasitics, so the timer would give them
# the arrival and the edge of their nets' drivers: 16 ps earlier at FF and
# a 10 ps edge against 45 ps on the clock input of run eco-13, whose
# estimate came out about 20 ps early at FF. They stand beside the mux's own
# inputs, so each takes the wire delay and the edge of the mux's pin on
# the same net at each corner, read from the timer (the clock input A1;
# the select inputs are constant in func mode).
proc start_input_edges {pin corner} {
  sta::redirect_string_begin
  report_dcalc -from $pin -to [get_pins [file dirname [get_full_name $pin]]/Y] -corner $corner -digits 3
  set text [sta::redirect_string_end]
  set edges {}
  foreach {line edge} [regexp -all -inline {input_net_transition = ([0-9.]+)} $text] {
    lappend edges $edge
  }
  if {[llength $edges] < 4} {
    error "clock size: no input edges of [get_full_name $pin] at $corner in report_dcalc"
  }
  # the rise arc's two tables first, then the fall arc's
  return [list [lindex $edges 0] [lindex $edges 2]]
}
proc start_assign {mux copy} {
  set input A1
  set net [[$mux findITerm $input] getNet]
  set driver [$net getFirstOutput]
  set from [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set mux_pin [get_pins "[$mux getName]/$input"]
  set copy_pin [get_pins "[$copy getName]/$input"]
  foreach corner [list $::fast $::slow] {
    set wire [expr {[arrival $mux_pin $corner] - [arrival $from $corner]}]
    set_assigned_delay -net -corner $corner -from $from -to $copy_pin [format %.3f $wire]
    lassign [start_input_edges $mux_pin $corner] rise fall
    set_assigned_transition -corner $corner -rise $rise $copy_pin
    set_assigned_transition -corner $corner -fall $fall $copy_pin
    puts [format "clock size: start %s at %s: wire %.1f ps, edges %.1f and %.1f ps, as at %s" \
      [get_full_name $copy_pin] $corner $wire $rise $fall [get_full_name $mux_pin]]
  }
}

# A cell in another flavour, for buffers and the mux copies alike.
proc start_swap {inst vt} {
  regsub {_(SL|L|R)$} [[$inst getMaster] getName] _$vt master
  replace_cell [$inst getName] $master
}
proc start_remember {inst} {
  if {![dict exists $::start_flavoured [$inst getName]]} {
    regexp {_(SL|L|R)$} [[$inst getMaster] getName] -> vt
    dict set ::start_flavoured [$inst getName] $vt
  }
}
# the core macro pins below the floor that did not move
proc start_below {movers} {
  set below {}
  foreach name $::macro_pins {
    if {[lindex [dict get $::sinks $name] 1] eq "core" && $name ni $movers && [llength [chain $name]] > 0 &&
        [lindex [dict get $::times $name] 1] < [floor core]} {
      lappend below $name
    }
  }
  return $below
}
# The start nets that the moved feeds leave drive less load, so the pins
# that stay there come earlier. One that falls below the floor takes its
# flavours again, and where that is not enough its start cell (the trunk
# or the mux copy) takes a slower flavour, which moves every chain on it.
# The pins that stay and lose lead then take their flavours again. No pin
# that stays may fall short of the lead where it met it. The result
# is the least lead of the moved pins with the copy as master, or "" where
# a limit fails (the reason in ::size_why).
proc start_try {copy master movers caps leads} {
  foreach {cell vt} $::start_flavoured {
    start_swap [$::block findInst $cell] $vt
  }
  replace_cell [$copy getName] $master
  start_assign $::start_mux $copy
  foreach name $movers {
    start_flavours $name
  }
  measure [dict keys $::sinks]
  for {set pass 1} {$pass <= 3} {incr pass} {
    set below [start_below $movers]
    if {[llength $below] == 0} {
      break
    }
    foreach name $below {
      start_flavours $name
    }
    measure [dict keys $::sinks]
    set below [start_below $movers]
    set stepped {}
    foreach name $below {
      set top [lindex [chain $name] end]
      set start [[[[$top findITerm A] getNet] getFirstOutput] getInst]
      if {[$start getName] ni {clock_trunk_core clock_early.u_core_mux.u_cell} || [$start getName] in $stepped} {
        continue
      }
      regexp {_(SL|L|R)$} [[$start getMaster] getName] -> vt
      set index [lsearch -exact $::flavours $vt]
      if {$index + 1 < [llength $::flavours]} {
        start_remember $start
        start_swap $start [lindex $::flavours [expr {$index + 1}]]
        lappend stepped [$start getName]
      }
    }
    if {[llength $stepped] == 0} {
      break
    }
    measure [dict keys $::sinks]
  }
  # the pins that stayed and lost lead take their flavours again, since a
  # slower start cell can leave them room above the floor
  set again 0
  foreach {name before} $leads {
    if {$name ni $movers && [lindex [dict get $::sinks $name] 1] eq "core" && [llength [chain $name]] > 0 &&
        [lead $name] < $before - 0.05} {
      start_flavours $name
      incr again
    }
  }
  if {$again > 0} {
    measure [dict keys $::sinks]
  }
  foreach {name cap} $caps {
    lassign [dict get $::times $name] time_fast time_slow
    if {$time_slow < [floor core] - 0.05 && $time_slow < [lindex $cap 2] - 0.05} {
      set ::size_why [format "%s at %.1f ps slow, below the floor" $name $time_slow]
      return ""
    }
  }
  foreach {name before} $leads {
    if {$name ni $movers && $before >= $::lead_limit && [lead $name] < $::lead_limit} {
      set ::size_why [format "%s leads by %.1f ps, against %.1f ps before" $name [lead $name] $before]
      return ""
    }
  }
  if {![size_ok $caps]} {
    return ""
  }
  return [tcl::mathfunc::min {*}[lmap name $movers {lead $name}]]
}
proc start_step {} {
  # Only chains at the trunk move: the copy's chains gain nothing from
  # another copy, and with them the second copy carried eight feeds (a dry
  # run on route-9: least lead 18.9 ps against 16.2 ps).
  set starts {clock_trunk_core}
  set short {}
  foreach name $::macro_pins {
    set value [lead $name]
    if {$value eq "" || $value >= $::lead_limit + $::size_margin || [lindex [dict get $::sinks $name] 1] ne "core"} {
      continue
    }
    set cells [chain $name]
    if {[llength $cells] == 0 || [llength $cells] > 2} {
      continue
    }
    set driver [[[[lindex $cells end] findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] getName] ni $starts} {
      continue
    }
    lappend short [list $name $value]
  }
  set movers [lmap entry [lrange [lsort -real -index 1 $short] 0 [expr {$::start_limit - 1}]] {lindex $entry 0}]
  puts "clock size: start, [llength $movers] short core chains at the trunk"
  if {[llength $movers] == 0} {
    return
  }
  open_edits
  # the caps of every core sink: the latest sink less size_guard (or its
  # own time), and its time at SS for the floor
  set core_sinks {}
  foreach {name entry} $::sinks {
    if {[lindex $entry 1] eq "core"} {
      lappend core_sinks $name
    }
  }
  set caps [dict create]
  foreach {name cap} [size_caps $core_sinks core] {
    dict set caps $name [concat $cap [list [lindex [dict get $::times $name] 1]]]
  }
  set leads [dict create]
  foreach name $::macro_pins {
    set value [lead $name]
    if {$value ne ""} {
      dict set leads $name $value
    }
  }
  set mux [$::block findInst u_clock_reset.u_core_mux.u_cell]
  set ::start_mux $mux
  set first [$::block findInst clock_early.u_core_mux.u_cell]
  if {$mux eq "NULL" || $first eq "NULL"} {
    error "clock size: the core mux or its copy is missing"
  }
  set copy [odb::dbInst_create $::block [$mux getMaster] clock_early_2.u_core_mux.u_cell]
  $copy setLocation {*}[$first getLocation]
  $copy setPlacementStatus PLACED
  foreach input {A1 A2 B1 B2} {
    [$copy findITerm $input] connect [[$mux findITerm $input] getNet]
  }
  set net [odb::dbNet_create $::block clock_early_core_2_net]
  $net setSigType CLOCK
  [$copy findITerm Y] connect $net
  set undo {}
  set ::start_flavoured [dict create]
  foreach name $movers {
    set cells [chain $name]
    set feed [lindex $cells end]
    set old_net [[$feed findITerm A] getNet]
    lappend undo [list $feed $old_net]
    puts [format "clock size: start %-72s lead %.1f ps, from %s" $name [lead $name] [$old_net getName]]
    [$feed findITerm A] disconnect
    [$feed findITerm A] connect $net
  }
  set best ""
  foreach master $::start_masters {
    set least [start_try $copy $master $movers $caps $leads]
    if {$least eq ""} {
      puts [format "clock size: start %-22s fails: %s" $master $::size_why]
      continue
    }
    puts [format "clock size: start %-22s least lead %.1f ps" $master $least]
    if {$best eq "" || $least > [lindex $best 0] + 0.05} {
      set best [list $least $master]
    }
  }
  if {$best eq ""} {
    foreach entry $undo {
      lassign $entry feed old_net
      [$feed findITerm A] disconnect
      [$feed findITerm A] connect $old_net
    }
    foreach {cell vt} $::start_flavoured {
      start_swap [$::block findInst $cell] $vt
    }
    odb::dbInst_destroy $copy
    odb::dbNet_destroy $net
    measure [dict keys $::sinks]
    puts "clock size: start kept no move"
    return
  }
  set least [start_try $copy [lindex $best 1] $movers $caps $leads]
  if {$least eq ""} {
    error "clock size: the start at [lindex $best 1] no longer holds: $::size_why"
  }
  foreach entry $undo {
    lappend ::eco_changed_nets [[lindex $entry 1] getName]
  }
  set ::eco_changed_nets [lsort -unique $::eco_changed_nets]
  set ::started [llength $movers]
  # the copy's clock inputs keep their routes (guide_restore of eco.tcl)
  set ::eco_keep_guides {}
  foreach input {A1 B1} {
    lappend ::eco_keep_guides [[[$copy findITerm $input] getNet] getName]
  }
  foreach name $::macro_pins {
    set changed [expr {$name in $movers}]
    foreach inst [chain $name] {
      if {[dict exists $::start_flavoured [$inst getName]] &&
          [dict get $::start_flavoured [$inst getName]] ne [flavour $inst]} {
        set changed 1
      }
    }
    if {!$changed} {
      continue
    }
    lassign [dict get $::times $name] time_fast time_slow
    puts [format "clock size: start %-72s %s: %.1f ps fast, %.1f ps slow (floor %.1f); lead %.1f ps" $name \
      [lmap inst [chain $name] {[$inst getMaster] getName}] $time_fast $time_slow [floor core] [lead $name]]
  }
  foreach cell {clock_trunk_core clock_early.u_core_mux.u_cell} {
    set inst [$::block findInst $cell]
    if {[dict exists $::start_flavoured $cell]} {
      puts "clock size: start $cell from flavour [dict get $::start_flavoured $cell] to [[$inst getMaster] getName]"
    }
  }
  puts "clock size: start at [lindex $best 1] for [llength $movers] chains"
}
set ::eco_changed_nets {}
if {$setup_start >= $setup_floor} {
  start_step
}

# Two rounds: a feed's input load moves the other chains on its start net,
# so every sink is measured again and the pins still short go once more.
for {set round 1} {$round <= 2 && $setup_start >= $setup_floor} {incr round} {
  if {$round > 1} {
    measure [dict keys $sinks]
  }
  set order [lsort -real -index 1 [lmap name $macro_pins {
    set value [lead $name]
    if {$value eq "" || $value >= $lead_limit + $size_margin} {
      continue
    }
    list $name $value
  }]]
  puts "clock size: round $round, [llength $order] macro clock pins lead by less than [expr {$lead_limit + $size_margin}] ps"
  foreach entry $order {
    set name [lindex $entry 0]
    size_chain $name
    if {[lead $name] < $lead_limit + $size_margin} {
      size_leaves $name
    }
  }
}
set sized [expr {[dict size $resized] + $started}]

if {$sized > 0} {
  measure [dict keys $sinks]
  summary size
  foreach name $macro_pins {
    set value [lead $name]
    if {$value ne "" && $value < $lead_limit + $size_margin} {
      lassign [dict get $times $name] time_fast time_slow
      puts [format "clock size: short %-72s %7.1f fast %7.1f slow, lead %6.1f ps" $name $time_fast $time_slow $value]
    }
  }
  finish_edits $old_cells clock
  puts "clock size: routed [dict size $resized] buffers of other sizes and $started chains at a second copy of the core mux"
} elseif {$edits_open} {
  # every choice was taken back: close the incremental route unchanged
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  puts "clock size: no buffer changed"
} else {
  puts "clock size: no buffer to change"
}
