# Gorlitz-SAB macro clock taps

# Each macro clock pin that clock_tree.tcl took off the trees gets a chain
# of its own. The tap buffer stands in the first row at the mouth of the
# macro's pin channel, since the channels between facing macros have no
# rows. Placed at a tree point alone, it drove up to 80 um of wire into the
# 25 fF pin and arrived 54 to 108 ps after the point, and fed straight from
# a tree net, the wire to the mouth made every core register 80 to 100 ps
# later. A feed buffer at the start point therefore drives the wire to the
# mouth.
# Timing repair follows in a session of its own (cts_repair.tcl), because
# reading the SDC again here, after the parasitics, crashes OpenSTA.

# Hooks are sourced inside a procedure, so the state that the procedures
# below share is global.
set block [ord::get_db_block]

# check that scan_clk reaches the three clock muxes through its two port
# buffers alone, the core mux on a buffer of its own
set port_net [[$block findBTerm scan_clk] getNet]
set scan_loads {}
foreach port_iterm [$port_net getITerms] {
  set port_buffer [$port_iterm getInst]
  set loads {}
  foreach iterm [[[$port_buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getName]
    }
  }
  lappend scan_loads $loads
}
set muxes [lsort [concat {*}$scan_loads]]
if {[llength $scan_loads] != 2 || [llength $muxes] != 3 \
  || [llength [lsearch -all -regexp $muxes {u_(core|link|ring)_mux[./]u_cell$}]] != 3 \
  || [lsearch -regexp $scan_loads {^\S*u_core_mux[./]u_cell$}] < 0} {
  error "clock plan: scan_clk port buffers drive $scan_loads, not the core mux alone and the link and ring muxes"
}
puts "clock plan: scan_clk drives the core mux and the link and ring muxes from two port buffers"
set ::tap_block $block
set ::tap_dbu [$block getDbUnitsPerMicron]
set ::tap_reach 220.0
set ::tap_slow [lindex $::env(CORNERS) 0]
set ::tap_fast [lindex $::env(CORNERS) end]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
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

# Start the core taps from a trunk buffer of their own beside the core mux.
# Hung on the tree's own nets, the 28 core feed buffers made every core
# register 30 to 54 ps later at the slow corner (run cts-11). The link taps
# start from the link mux output itself, since its tree is short and a
# trunk stage would leave no room for the lead.
set ::tap_starts [dict create]
foreach entry $::clock_macro_pins {
  lassign $entry macro pin root
  if {[dict exists $::tap_starts $root]} {
    continue
  }
  set root_net [$block findNet $root]
  set mux [[$root_net getFirstOutput] getInst]
  if {![regexp {u_(core|link|ring)_mux[./]u_cell$} [$mux getName] -> domain]} {
    error "clock plan: net $root is not driven by a clock mux"
  }
  if {$domain eq "core"} {
    set trunk [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL] clock_trunk_$domain]
    $trunk setLocation {*}[$mux getLocation]
    $trunk setPlacementStatus PLACED
    [$trunk findITerm A] connect $root_net
    set trunk_net [odb::dbNet_create $block clock_trunk_${domain}_net]
    $trunk_net setSigType CLOCK
    [$trunk findITerm Y] connect $trunk_net
    set starts [list [list $domain $trunk_net [$trunk findITerm Y]]]

    # Give the far taps a copy of the core mux as a start point of its
    # own, which skips the mux's load and the trunk stage. Hung on the mux
    # output itself, the feeds made every core register later (run cts-16).
    set early [odb::dbInst_create $block [$mux getMaster] clock_early.u_core_mux.u_cell]
    lassign [$mux getLocation] mux_x mux_y
    $early setLocation [expr {$mux_x + 2 * $::tap_dbu}] $mux_y
    $early setPlacementStatus PLACED
    foreach input {A1 A2 B1 B2} {
      [$early findITerm $input] connect [[$mux findITerm $input] getNet]
    }
    set early_net [odb::dbNet_create $block clock_early_${domain}_net]
    $early_net setSigType CLOCK
    [$early findITerm Y] connect $early_net
    lappend starts [list $domain $early_net [$early findITerm Y]]
    dict set ::tap_starts $root $starts
  } else {
    dict set ::tap_starts $root [list [list $domain $root_net [$mux findITerm Y]]]
  }
}
estimate_parasitics -placement
sta::worst_slack_cmd max

# Measure each domain's start point at both corners and its latest register
# at the slow corner.
proc tap_walk {} {
  set ::tap_trees [dict create]
  foreach {root starts} $::tap_starts {
    set domain [lindex $starts 0 0]
    set clock ${domain}_clk
    set latest 0.0
    set queue [list [$::tap_block findNet $root]]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [regexp {^clock_(tap|trunk)_} [$inst getName]]} {
          continue
        }
        if {[string match BUF* [[$inst getMaster] getName]]} {
          set output [$inst findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          set time [tap_arrival [tap_pin $iterm] $clock $::tap_slow]
          if {$time ne "" && $time > $latest} {
            set latest $time
          }
        }
      }
    }
    set points {}
    foreach start $starts {
      lassign $start domain start_net start_iterm
      set pin [tap_pin $start_iterm]
      set point [list $start_net [tap_arrival $pin $clock $::tap_fast] [tap_arrival $pin $clock $::tap_slow] {*}[tap_point $start_iterm]]
      if {[lindex $point 1] eq "" || [lindex $point 2] eq ""} {
        error "clock plan: no $clock arrival at [get_full_name $pin]"
      }
      lappend points $point
      puts [format "clock plan: %s taps start at %s: %.1f ps fast, %.1f ps slow, latest register %.1f ps slow" \
        $domain [$start_net getName] [lindex $point 1] [lindex $point 2] $latest]
    }
    dict set ::tap_trees $root [list $clock $points $latest]
  }
}
tap_walk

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

# Each tap is a chain from its domain's start point to the macro pin: a feed
# buffer beside the point, and at the mouth of the pin channel optional HB delay
# cells and the tap buffer. The macro must lead its flops by at least 25 ps
# at the fast corner and stay within the 80 ps skew of the latest register
# at the slow corner. SLVT cells and the tree slow down by about 1.55 from
# the fast to the slow corner and wires hardly at all, while RVT cells slow
# down by about 1.85, so an RVT chain with delay cells from an earlier point
# arrives later at the slow corner for the same lead at the fast corner.
# Against the routed run final-2, these estimates gave each lead 3 ps more
# (spread 7 ps) and each slow arrival 15 ps more (spread 5 ps) at the
# macros, with the registers unchanged. The targets keep 5 ps of lead and
# 10 ps of skew in hand, since the far macros have no option that covers
# the whole shift. A short chain can also be a single BUFx24 that drives
# the pin from the start point.
set ::tap_lead_target 30.0
set ::tap_skew_target 70.0
set ::tap_options [list {direct {} 1.0 1.55}]
foreach vt {{SL 1.0 1.55} {R 1.25 1.85}} {
  lassign $vt flavour fast_factor slow_ratio
  foreach delay_cells {{} HB2xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R {HB4xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}
    {HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R} {HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}} {
    lappend ::tap_options [list $flavour $delay_cells $fast_factor $slow_ratio]
  }
}
set ::tap_delay_cells {
  HB2xp67_ASAP7_75t_R {21.7 42.2}
  HB4xp67_ASAP7_75t_R {37.8 74.8}
}

# find the flops that each macro clock pin must lead
set taps {}
set count 0
foreach entry $::clock_macro_pins {
  lassign $entry macro pin root
  set inst [$block findInst $macro]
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
    set time [tap_arrival [tap_pin $flop_clock] $clock $::tap_fast]
    if {$time ne "" && ($launch eq "" || $time < $launch)} {
      set launch $time
    }
  }
  if {$launch eq ""} {
    error "clock plan: no flop drives $macro on its $pin side"
  }
  set clock_iterm [$inst findITerm $pin]
  lappend taps [dict create macro $macro pin $pin root $root clock $clock launch $launch index [llength $taps] start 0 \
    scale_fast {chain 1.0 direct 1.0} scale_slow {chain 1.0 direct 1.0} pin_point [tap_point $clock_iterm] mouth [tap_mouth $inst $clock_iterm]]
  incr count
}

# Build a tap's chain for one option from one tree point. The old chain, if
# any, goes first.
proc tap_build {tap option point} {
  set block $::tap_block
  set index [dict get $tap index]
  foreach suffix {"" _feed _delay0 _delay1 _delay2} {
    set inst [$block findInst clock_tap_${index}${suffix}]
    if {$inst ne "NULL"} {
      odb::dbInst_destroy $inst
    }
    set net [$block findNet clock_tap_${index}${suffix}_net]
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  lassign $option vt delay_cell
  lassign $point tree_net fast slow point_x point_y
  set macro [$block findInst [dict get $tap macro]]
  set clock_iterm [$macro findITerm [dict get $tap pin]]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_$vt]
  lassign [dict get $tap mouth] mouth_x mouth_y

  if {$vt eq "direct"} {
    set chain [list [list _feed $point_x $point_y [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]]]
  } else {
    set chain [list [list "" $mouth_x $mouth_y $master]]
    foreach cell $delay_cell suffix {_delay0 _delay1 _delay2} {
      if {$cell ne ""} {
        lappend chain [list $suffix $mouth_x $mouth_y [[ord::get_db] findMaster $cell]]
      }
    }
    lappend chain [list _feed $point_x $point_y $master]
  }
  set load $clock_iterm
  foreach link $chain {
    lassign $link suffix x y cell_master
    set cell [odb::dbInst_create $block $cell_master clock_tap_${index}${suffix}]
    $cell setLocation [expr {int($x * $::tap_dbu)}] [expr {int($y * $::tap_dbu)}]
    $cell setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_tap_${index}${suffix}_net]
    $net setSigType CLOCK
    [$cell findITerm Y] connect $net
    if {[$load getNet] ne "NULL"} {
      $load disconnect
    }
    $load connect $net
    set load [$cell findITerm A]
  }
  $load connect $tree_net
  dict set tap option $option
  dict set tap point $point
  return $tap
}

# delay of a chain from its point to the pin at both corners, in ps
proc tap_estimate {tap option point} {
  lassign $option vt delay_cell fast_factor slow_ratio
  lassign $point tree_net fast slow point_x point_y
  lassign [dict get $tap pin_point] pin_x pin_y
  lassign [dict get $tap mouth] mouth_x mouth_y
  set length [expr {abs($point_x - $mouth_x) + abs($point_y - $mouth_y)}]
  set pin_length [expr {abs($pin_x - $mouth_x) + abs($pin_y - $mouth_y)}]
  # two BUFx12 and M5 wire of 19 ohm and 0.17 fF a micron into the feed
  # wire and the 25 fF pin, at the fast corner
  set wire [expr {0.0193 * $length * (5.0 + 0.17 * $length / 2) + 0.0193 * $pin_length * (25.0 + 0.17 * $pin_length / 2)}]
  set cells [expr {30.0 * $fast_factor}]
  if {$vt eq "direct"} {
    set total [expr {$length + $pin_length}]
    set wire [expr {0.0193 * $total * (25.0 + 0.17 * $total / 2)}]
    set cells 20.0
  }
  set delay_fast [expr {$cells + $wire}]
  set delay_slow [expr {$cells * $slow_ratio + $wire * 1.2}]
  foreach cell $delay_cell {
    lassign [dict get $::tap_delay_cells $cell] cell_fast cell_slow
    set delay_fast [expr {$delay_fast + $cell_fast}]
    set delay_slow [expr {$delay_slow + $cell_slow}]
  }
  set kind [expr {$vt eq "direct" ? "direct" : "chain"}]
  return [list $length [expr {$delay_fast * [dict get $tap scale_fast $kind]}] [expr {$delay_slow * [dict get $tap scale_slow $kind]}]]
}

# Choose the option and point that leave the most margin against both the
# lead and the skew target.
proc tap_choose {tap} {
  lassign [dict get $::tap_trees [dict get $tap root]] clock points latest
  set start [dict get $tap start]
  set points [lrange $points $start $start]
  set floor [expr {$latest - $::tap_skew_target}]
  set best ""
  foreach option $::tap_options {
    foreach point $points {
      lassign [tap_estimate $tap $option $point] length delay_fast delay_slow
      if {$length > $::tap_reach} {
        continue
      }
      set lead [expr {[dict get $tap launch] - [lindex $point 1] - $delay_fast}]
      set arrival [expr {[lindex $point 2] + $delay_slow}]
      set margin [expr {min($lead - $::tap_lead_target, $arrival - $floor)}]
      if {$best eq "" || $margin > [lindex $best 0]} {
        set best [list $margin $option $point $lead $arrival]
      }
    }
  }
  if {$best eq ""} {
    error "clock plan: no tree point within $::tap_reach um of [dict get $tap macro]/[dict get $tap pin]"
  }
  lassign $best margin option point
  if {[dict exists $tap option] && [dict get $tap option] eq $option && [lindex [dict get $tap point] 0] eq [lindex $point 0]} {
    dict set tap point $point
    return $tap
  }
  return [tap_build $tap $option $point]
}

# measured lead at the fast corner and arrival at the slow corner
proc tap_measure {tap} {
  set pin [get_pins "[dict get $tap macro]/[dict get $tap pin]"]
  set clock [dict get $tap clock]
  set fast [tap_arrival $pin $clock $::tap_fast]
  set slow [tap_arrival $pin $clock $::tap_slow]
  if {$fast eq "" || $slow eq ""} {
    error "clock plan: [dict get $tap macro]/[dict get $tap pin] has no $clock arrival"
  }
  return [list [expr {[dict get $tap launch] - $fast}] $fast $slow]
}

# Choose, measure, and choose again with each chain's estimate scaled to
# what was measured. The points' arrivals are measured again each round,
# since the taps load the tree.
proc tap_round {round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set measured {}
  foreach tap $::chosen {
    lassign [tap_measure $tap] lead fast slow
    lassign [tap_estimate $tap [dict get $tap option] [dict get $tap point]] length delay_fast delay_slow
    set start [get_pins "clock_tap_[dict get $tap index]_feed/A"]
    set start_fast [tap_arrival $start [dict get $tap clock] $::tap_fast]
    set start_slow [tap_arrival $start [dict get $tap clock] $::tap_slow]
    set kind [expr {[lindex [dict get $tap option] 0] eq "direct" ? "direct" : "chain"}]
    dict set tap scale_fast $kind [expr {max(0.5, ($fast - $start_fast) / $delay_fast * [dict get $tap scale_fast $kind])}]
    dict set tap scale_slow $kind [expr {max(0.5, ($slow - $start_slow) / $delay_slow * [dict get $tap scale_slow $kind])}]
    puts [format "clock plan: round %d %s/%s lead %.1f slow %.1f chain %.1f / %.1f ps, estimated %.1f / %.1f" $round \
      [dict get $tap macro] [dict get $tap pin] $lead $slow [expr {$fast - $start_fast}] [expr {$slow - $start_slow}] $delay_fast $delay_slow]
    lappend measured [dict set tap lead $lead]
  }
  tap_walk
  set ::chosen {}
  foreach tap $measured {
    lappend ::chosen [tap_choose $tap]
  }
  puts "clock plan: round $round chose [llength $::chosen] taps again"
}

set ::chosen {}
foreach tap $taps {
  lappend ::chosen [tap_choose $tap]
}
for {set round 1} {$round <= 3} {incr round} {
  tap_round $round
}

# Move the chains still short of the lead target onto the mux copy, the
# worst first and at most eight, since every feed on it loads the copy.
# With eight it started 7 ps later at the fast corner than with four.
set short {}
foreach tap $::chosen {
  set points [lindex [dict get $::tap_trees [dict get $tap root]] 1]
  if {[llength $points] > 1 && [dict get $tap lead] < $::tap_lead_target} {
    lappend short [list [dict get $tap lead] [dict get $tap index]]
  }
}
set early [lmap entry [lrange [lsort -real -index 0 $short] 0 7] {lindex $entry 1}]
set moved {}
foreach tap $::chosen {
  if {[dict get $tap index] in $early} {
    dict set tap start 1
    set tap [tap_choose $tap]
    puts "clock plan: [dict get $tap macro]/[dict get $tap pin] starts at the mux copy, lead [format %.1f [dict get $tap lead]] ps"
  }
  lappend moved $tap
}
set ::chosen $moved
for {set round 4} {$round <= 6} {incr round} {
  tap_round $round
}
puts "clock plan: $count macro clock taps"

# legalize the tap cells and connect their supplies
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
sta::worst_slack_cmd max

# report each tap
tap_walk
puts [format "clock plan: %-64s %-8s %-6s %-20s %9s %9s %9s" "macro clock pin" clock option "delay cell" "lead fast" "slow" "floor"]
foreach tap $::chosen {
  lassign [tap_measure $tap] lead fast slow
  lassign [dict get $::tap_trees [dict get $tap root]] clock points latest
  lassign [dict get $tap option] vt delay_cell
  puts [format "clock plan: %-64s %-8s %-6s %-20s %9.1f %9.1f %9.1f" "[dict get $tap macro]/[dict get $tap pin]" \
    [dict get $tap clock] $vt [expr {$delay_cell eq "" ? "-" : [join [string map {_ASAP7_75t_R ""} $delay_cell] +]}] \
    $lead $slow [expr {$latest - 80.0}]]
}
