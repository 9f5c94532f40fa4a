# Gorlitz-SAB ECO on the routed design, each sign-off mode in turn

# The ECO reads the router's result (ECO_INPUT), tunes the clock trees
# (clock_eco.tcl, clock_size.tcl), repairs slew, capacitance and hold at
# the fast corner in shift mode and then in func mode, and writes
# ECO_OUTPUT. Each step runs in an OpenROAD session of its own:
#
#   extract   RC extraction of a database to SPEF, with the platform's via
#             resistances. Extraction drops the router's patches from the
#             database, so it never shares a session with a write_db.
#   legs      the vertical legs from clock taps to macro clock pins that the
#             router put on M3, routed again on M5 (clock_legs.tcl).
#   clock     the clock tuning of clock_eco.tcl, both corners in func mode:
#             threshold voltage, then buffers of other sizes on the chains
#             of macro clock pins short of their lead and over their early
#             driving flops (clock_size.tcl), placed and routed in the
#             session. A routed result is extracted and tuned by threshold
#             voltage once more.
#   repair    one mode at one corner: the corner's libraries only, read_db,
#             read_spef, then the mode's sign-off SDC, as a sign-off timing
#             session loads them. With both corners loaded, or with the SDC
#             read before the SPEF, the shift miss of run signoff-2 read
#             +0.25 to +1.1 ps instead of -1.2 ps (runs/route_fourth.rst).
#             Slew and capacitance are repaired with the flow's margin, and
#             a mode that misses hold with HB cells and 5 ps to spare. The
#             new cells are legalized with the old ones locked, and the nets
#             that they and their neighbours touch are routed again. The
#             router still passes over the whole design.
#   report    worst setup and hold of one mode at one corner.
#
# A repair at the fast corner alone does not protect setup at the slow
# corner, so func setup at SS is read before and after, and the stage fails
# if it got worse and is negative.

fconfigure stdout -buffering line
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set margin 5

# Run one session of this script and pass its lines through.
proc run_session {args} {
  foreach {name value} $args {
    set ::env($name) $value
  }
  set command [list [info nameofexecutable] -no_init -no_splash -threads $::env(NUM_CORES) -exit [info script]]
  set channel [open "|$command 2>@1" r]
  set ::session_lines {}
  while {[gets $channel line] >= 0} {
    puts $line
    lappend ::session_lines $line
  }
  set failed [catch {close $channel} message]
  foreach {name value} $args {
    unset ::env($name)
  }
  if {$failed} {
    error "eco: session $args failed: $message"
  }
  return $::session_lines
}

# The slack figures that a report or repair session printed.
proc slack_line {lines pattern} {
  foreach line $lines {
    if {[regexp $pattern $line -> value]} {
      return $value
    }
  }
  error "eco: no line matches '$pattern'"
}

# Run a session that routes, again up to six times, with the wires of each
# pin that the router found no access point for cleared too (DRT-1231).
# Later sessions clear them from the start: on route-9 the shift session
# found three such pins one run at a time, and the clock session of the
# next ECO found the first of them again, and the shift session of eco-14
# a fourth. Those four are cleared from the first session on (a pin not in
# the design is passed over): each stop costs a detailed route of about ten
# minutes.
set clear_pins [list \
  {u_snoop_fanout/u_far_tracker/free_group_member\[6\]\[2\]$_SDFF_PP0_/SE} \
  {u_link_interface/u_link_port.rx_granted\[6\]$_SDFF_PP0_/SE} \
  {u_response_combiner/merge_data\[37\]$_DFFE_PP_/SI} \
  {u_mesh_port/u_rx_dat/buffer\[3\]\[312\]$_DFFE_PP_/SI}]
proc run_routing_session {label args} {
  set pins $::clear_pins
  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {run_session {*}$args ECO_CLEAR_PINS $pins} message]
    set found {}
    foreach line $::session_lines {
      if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
        lappend found $pin
      }
    }
    if {!$failed} {
      set ::clear_pins $pins
      return
    }
    if {[llength $found] == 0 || $attempt == 6} {
      error $message
    }
    set pins [lsort -unique [concat $pins $found]]
    puts "eco: $label session again with the wires of [llength $pins] pins without access cleared: $pins"
  }
}

if {![info exists ::env(ECO_SESSION)]} {
  set start [clock seconds]
  set input $::env(ECO_INPUT)
  set output $::env(ECO_OUTPUT)
  set work [file rootname $output]
  set spef ${work}_0.spef
  run_session ECO_SESSION extract ECO_DB $input ECO_SPEF $spef
  set lines [run_session ECO_SESSION report ECO_DB $input ECO_SPEF $spef ECO_MODE func ECO_CORNER slow]
  set setup_before [slack_line $lines {^eco: func\s+slow\s+report\s+setup WNS\s+(\S+)}]

  # clock tuning (clock_eco.tcl): threshold voltage first, then buffers of
  # other sizes on the chains of macro clock pins still short of their lead
  # and over their early driving flops, which are placed and routed in the
  # same session (clock_size.tcl). After that, the routed result is
  # extracted and tuned by threshold voltage once more against its own
  # parasitics.
  set db $input
  set legs ${work}_legs.odb
  file delete $legs
  run_routing_session legs ECO_SESSION legs ECO_DB $db ECO_RESULT $legs
  if {[file exists $legs]} {
    set db $legs
    set spef ${work}_legs.spef
    run_session ECO_SESSION extract ECO_DB $db ECO_SPEF $spef
  }
  set tuned ${work}_clock.odb
  file delete $tuned
  run_routing_session clock ECO_SESSION clock ECO_DB $db ECO_SPEF $spef ECO_RESULT $tuned ECO_CLOCK_SIZE 1
  set resized [regexp {clock size: routed} [join $::session_lines \n]]
  if {[file exists $tuned]} {
    set db $tuned
  }
  if {$resized} {
    set spef ${work}_clock.spef
    run_session ECO_SESSION extract ECO_DB $db ECO_SPEF $spef
    set retuned ${work}_clock_2.odb
    file delete $retuned
    run_session ECO_SESSION clock ECO_DB $db ECO_SPEF $spef ECO_RESULT $retuned
    if {[file exists $retuned]} {
      set db $retuned
    }
  }
  set step 0
  foreach mode {shift func} {
    incr step
    set next ${work}_$step.odb
    file delete $next
    run_routing_session $mode ECO_SESSION repair ECO_DB $db ECO_SPEF $spef ECO_MODE $mode \
      ECO_CORNER fast ECO_RESULT $next
    if {[file exists $next]} {
      set db $next
      set spef ${work}_$step.spef
      run_session ECO_SESSION extract ECO_DB $db ECO_SPEF $spef
    }
  }

  # the result in both modes at both corners
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set lines [run_session ECO_SESSION report ECO_DB $db ECO_SPEF $spef ECO_MODE $mode ECO_CORNER $corner]
      if {$mode eq "func" && $corner eq "slow"} {
        set setup_after [slack_line $lines {^eco: func\s+slow\s+report\s+setup WNS\s+(\S+)}]
      }
    }
  }
  if {$setup_after < 0 && $setup_after < $setup_before} {
    error "eco: func setup WNS at the slow corner went from $setup_before to $setup_after ps"
  }
  file copy -force $db $output
  puts "eco: func setup WNS at the slow corner $setup_before ps before, $setup_after ps after"
  puts "eco: wrote [file tail $output] in [expr {[clock seconds] - $start}] s"
  exit
}

source $::env(SCRIPTS_DIR)/load.tcl
set session $::env(ECO_SESSION)

# Edits to the routed database: begin_edits before the first change, which
# keeps the cells as they stand and opens an incremental global route, and
# finish_edits after the last, which places and routes what changed.
proc begin_edits {} {
  set block [ord::get_db_block]
  set old_cells [dict create]
  foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  remove_fillers
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  return $old_cells
}

# Route guides of a net that only gains pins beside those it has: on eco-14
# the core mux's scan clock net, given the second copy's input, was routed
# again from M6 to M4 (71.1 um of M6 to 2.7), and core insertion in shift
# went from 341.7 to 353.0 ps (runs/cts_eleventh.rst). Such a net gets its
# old guides back after the incremental global route, and each new pin
# outside them a stack from M1 to M4 over its guide cell and M4 along its
# row to the nearest old M4 guide there. (In a test on route-9 the global
# router's own guides for that net ran 92 um on M4.)
proc guide_save {net} {
  set saved {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    lappend saved [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm]]
  }
  return $saved
}

proc guide_create {net layer via x0 y0 x1 y1 term} {
  set tech [ord::get_db_tech]
  if {$via eq ""} {
    set via $layer
  }
  set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] [odb::new_Rect $x0 $y0 $x1 $y1] 0]
  if {$term} {
    $guide setIsConnectedToTerm 1
  }
}

# the old guides again, and those for the new pins; the number of guides
# added, or "" (nothing changed) where a new pin has no M4 guide in its row
proc guide_restore {net saved} {
  if {[llength $saved] == 0} {
    return ""
  }
  set gcell 0
  foreach entry $saved {
    lassign $entry layer via x0 y0 x1 y1 term
    set size [expr {min($x1 - $x0, $y1 - $y0)}]
    if {$gcell == 0 || $size < $gcell} {
      set gcell $size
      set origin_x [expr {$x0 % $size}]
      set origin_y [expr {$y0 % $size}]
    }
  }
  set extra {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    set pin [$iterm getBBox]
    set covered 0
    foreach entry $saved {
      lassign $entry layer via x0 y0 x1 y1 term
      if {$layer eq "M1" && [$pin xMin] < $x1 && [$pin xMax] > $x0 && [$pin yMin] < $y1 && [$pin yMax] > $y0} {
        set covered 1
      }
    }
    if {$covered} {
      continue
    }
    set cx0 [expr {$origin_x + (($x - $origin_x) / $gcell) * $gcell}]
    set cy0 [expr {$origin_y + (($y - $origin_y) / $gcell) * $gcell}]
    set cx1 [expr {$cx0 + $gcell}]
    set cy1 [expr {$cy0 + $gcell}]
    set near ""
    foreach entry $saved {
      lassign $entry layer via x0 y0 x1 y1 term
      if {$layer ne "M4" || $y0 > $cy0 || $y1 < $cy1} {
        continue
      }
      set gap [expr {$x0 > $cx1 ? $x0 - $cx1 : ($x1 < $cx0 ? $cx0 - $x1 : 0)}]
      if {$near eq "" || $gap < [lindex $near 0]} {
        set near [list $gap $x0 $x1]
      }
    }
    if {$near eq ""} {
      return ""
    }
    lassign $near gap x0 x1
    lappend extra [list M1 M2 $cx0 $cy0 $cx1 $cy1 1] [list M2 M3 $cx0 $cy0 $cx1 $cy1 0] \
      [list M3 M4 $cx0 $cy0 $cx1 $cy1 0] [list M4 M4 [expr {min($cx0, $x0)}] $cy0 [expr {max($cx1, $x1)}] $cy1 0]
  }
  $net clearGuides
  foreach entry [concat $saved $extra] {
    guide_create $net {*}$entry
  }
  return [llength $extra]
}

# A cell in another threshold voltage flavour has the same pins and
# obstructions in the library's LEF, so it keeps its place and its wires.
proc footprint {master} {
  regsub {_(SL|L|R)$} $master {} base
  return $base
}

proc finish_edits {old_cells label} {
  set block [ord::get_db_block]
  # Place the new buffers, and the cells of another size, around the old
  # cells, which stay locked. Where a buffer finds no room that way,
  # legalize again with every cell free.
  set new_cells {}
  set locked {}
  set resized {}
  foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]]} {
      if {[footprint [[$inst getMaster] getName]] ne [footprint [lindex [dict get $old_cells [$inst getName]] 1]]} {
        lappend resized $inst
      } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend new_cells $inst
    }
  }
  puts "eco: $label added [llength $new_cells] cells"
  source flow/scripts/move_stranded.tcl
  puts "eco: [move_stranded_cells $new_cells] new cells moved onto their loads"
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set legal [expr {![catch {detailed_placement}]}]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {!$legal} {
    puts "eco: legalizes again with the old cells free"
    detailed_placement
  }
  check_placement -verbose
  global_connect

  # Route the nets of the new, moved and resized cells again. The net that a
  # buffer splits keeps wires to a pin it no longer has, so its wires go too.
  # So do the nets of the old cells within 3 um of a new cell: in the first
  # trial on the routed final-2, the router stopped on the untouched scan
  # input of a register beside a new buffer (DRT-1231, no access point).
  # A pin that still has none is named by the driver in ECO_CLEAR_PINS when
  # it runs the session again.
  set moved $resized
  foreach inst $locked {
    lassign [dict get $old_cells [$inst getName]] location master
    if {[$inst getLocation] ne $location || [footprint [[$inst getMaster] getName]] ne [footprint $master]} {
      lappend moved $inst
    }
  }
  puts "eco: $label moved or resized [llength $moved] old cells"
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {3 * $dbu}]
  set cleared [concat $new_cells $moved]
  foreach new $new_cells {
    set box [$new getBBox]
    foreach inst $locked {
      set other [$inst getBBox]
      if {[$other xMax] > [$box xMin] - $reach && [$other xMin] < [$box xMax] + $reach &&
          [$other yMax] > [$box yMin] - $reach && [$other yMin] < [$box yMax] + $reach} {
        lappend cleared $inst
      }
    }
  }
  set pins {}
  if {[info exists ::env(ECO_CLEAR_PINS)]} {
    set pins $::env(ECO_CLEAR_PINS)
  }
  # A neighbour's clock net keeps its wires. Routed again, it would move the
  # clock arrivals of every register on its leaf, which the clock tree check
  # and the hold repair above measured. A clock pin without an access point is
  # still named in ECO_CLEAR_PINS.
  set nets {}
  set kept 0
  foreach inst [lsort -unique $cleared] {
    set neighbour [expr {[lsearch -exact $new_cells $inst] < 0 && [lsearch -exact $moved $inst] < 0}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$neighbour && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        incr kept
        continue
      }
      lappend nets $net
    }
  }
  # nets whose pins the edits changed without a new, moved or resized cell
  # on them (a clock feed hung on another start net)
  if {[info exists ::eco_changed_nets]} {
    foreach name $::eco_changed_nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: no net $name in the design"
      }
      lappend nets $net
    }
  }
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      puts "eco: no pin $pin in the design, passed over"
      continue
    }
    lappend nets [$iterm getNet]
  }
  set touched 0
  foreach net [lsort -unique $nets] {
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr touched
    }
  }
  puts "eco: $label cleared the wires of $touched nets, [llength $pins] of them named; $kept clock pins of neighbours kept their nets"
  set saved [dict create]
  if {[info exists ::eco_keep_guides]} {
    foreach name $::eco_keep_guides {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: no net $name in the design"
      }
      dict set saved $name [guide_save $net]
    }
  }
  global_route -end_incremental
  dict for {name guides} $saved {
    set net [$block findNet $name]
    set added [guide_restore $net $guides]
    if {$added eq ""} {
      puts "eco: $label $name keeps the global router's new guides: a new pin has no M4 guide in its row"
    } else {
      puts "eco: $label $name keeps its old guides, with $added added for its new pins"
    }
  }
  set_thread_count $::env(NUM_CORES)
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_${label}_drc.rpt -verbose 1
  set markers [detailed_route_num_drvs]
  if {$markers > 0} {
    error "eco: $label detailed route left $markers markers"
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}

# Extract with the via resistances of the platform's setRC.tcl, which
# set_layer_rc gives to the estimate but the technology does not carry.
if {$session eq "extract"} {
  read_db $::env(ECO_DB)
  set tech [ord::get_db_tech]
  set vias 0
  set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
  foreach line [split [read $rc] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
      [$tech findLayer $layer] setResistance [expr {$kohm * 1000.0}]
      incr vias
    }
  }
  close $rc
  if {$vias == 0} {
    error "eco: no via resistance in setRC.tcl"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
  puts "eco: extracted [file tail $::env(ECO_DB)] with $vias via resistances"
  exit
}

# the macro clock legs on M5
if {$session eq "legs"} {
  source $root/flow/scripts/clock_legs.tcl
  exit
}

# clock tuning, with both corners loaded as the clock tree check loads them
if {$session eq "clock"} {
  source $root/flow/scripts/clock_eco.tcl
  exit
}

# one corner's libraries, the database, its parasitics, the mode's SDC
# (read_liberty.tcl unsets a variable named corner)
set mode $::env(ECO_MODE)
set ::env(CORNERS) $::env(ECO_CORNER)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set eco_corner $::env(ECO_CORNER)
read_db $::env(ECO_DB)
set block [ord::get_db_block]
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
cd $root
read_sdc flow/constraints/$mode.sdc

proc report_slack {label} {
  set corner $::env(ECO_CORNER)
  puts [format "eco: %-5s %-5s %-7s setup WNS %8.1f TNS %10.1f hold WNS %8.1f TNS %10.1f ps" \
    $::env(ECO_MODE) $corner $label \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}

if {$session eq "report"} {
  report_slack report
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay min_max -format end -group_path_count 3
  exit
}

# repair session
report_slack before
set hold_missed [expr {[sta::worst_slack -corner $eco_corner -min] < 0}]
set old_cells [begin_edits]
set_dont_use $::env(DONT_USE_CELLS)

# Slew and capacitance against the extracted routes, with the flow's margin.
# Run signoff-4 found 76 pins over the 0.32 ns slew limit in the mesh
# transmit channel (worst on a BUFx10 driving 127 AO22 inputs), which the
# estimates at global route had kept under it (0.244 ns at the worst pin).
# On that database this repair finds 3 nets and changes nothing, with or
# without the platform's wire RC (it warns EST-0027, no estimated
# parasitics, using wire load models), so the split below follows it. The
# platform's wire RC serves the estimate of the nets that it does rebuild;
# timing keeps the SPEF.
source $::env(PLATFORM_DIR)/setRC.tcl
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose

# Split the loads of each net that still drives a pin over the slew limit
# into groups of at most 32, each behind a BUFx4 at the group's centre. The
# loads are grouped in order of their x position.
proc slew_violator_nets {} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL"} {
        error "eco: slew violator $name is not a pin of the database"
      }
      set net [$iterm getNet]
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}
set group_limit 32
set ::slew_split 0
foreach net [slew_violator_nets] {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set loads [lsort -integer -index 0 $loads]
  set count [llength $loads]
  set groups [expr {($count + $group_limit - 1) / $group_limit}]
  set size [expr {($count + $groups - 1) / $groups}]
  set dbu [$block getDbUnitsPerMicron]
  for {set first 0} {$first < $count} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set sx 0.0
    set sy 0.0
    set pins {}
    foreach load $group {
      lassign $load x y name
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        error "eco: load pin $name of [$net getName] not found"
      }
      lappend pins $pin
    }
    set n [llength $group]
    # (without names of its own, insert_buffer crashed in makeNewName)
    incr ::slew_split
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins \
      -buffer_name eco_slew_buffer_$::slew_split -net_name eco_slew_net_$::slew_split \
      -location [list [expr {$sx / $n / $dbu}] [expr {$sy / $n / $dbu}]]
  }
  puts "eco: $mode split the $count loads of [$net getName] into $groups groups"
}

# Hold with the HB delay cells, which the platform bars with all other *xp*
# cells, where the mode misses it. The session reads the same slack as
# sign-off (-1.2 ps on final-2).
if {$hold_missed} {
  unset_dont_use [get_lib_cells *HB*xp67*]
  repair_timing -hold -hold_margin $margin -verbose
} else {
  puts "eco: $mode hold at $eco_corner is met"
}

# Leave the database alone when nothing changed: any repair reroutes the
# whole design once more.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_cells $name] ||
      [list [$inst getLocation] [[$inst getMaster] getName]] ne [dict get $old_cells $name]} {
    incr changed
  }
}
if {$changed == 0} {
  puts "eco: $mode needs no repair"
  exit
}

finish_edits $old_cells $mode
write_db $::env(ECO_RESULT)
puts "eco: $mode wrote [file tail $::env(ECO_RESULT)]"
