# Gorlitz-SAB hold repair of each mode after global route

fconfigure stdout -buffering line
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set results $::env(RESULTS_DIR)

# Repair hold in each mode at both corners with 10 ps to spare, the margin
# of the repairs after the tree and after global route. With those alone,
# run final-2 met func hold at sign-off and missed shift hold at one
# endpoint by 1.2 ps; the ECO after detailed route (eco.tcl) times each mode
# as sign-off does and repairs such misses.
#
# Against the extracted routed design, fast-corner hold at global route read
# from 17 ps too high to 12 ps too low, and the miss read 12.0 ps here and
# -1.2 ps once routed. A margin of 15 ps, though, took about 1,650 cells in
# runs grt-13 and grt-14a, many of them beside the west pass-through
# registers. At y = 50 to 66 um, x = 2 to 14 um was already about 85% full,
# and the cells took x = 10 to 14 um from 55% to 68% full. Detailed route
# run route-4 did not converge there.
set margins {func 10 shift 10}

# worst setup and hold slack at each corner
proc report_corners {label} {
  foreach corner $::env(CORNERS) {
    puts [format "grt hold: %-12s %-5s setup WNS %8.1f TNS %10.1f hold WNS %8.1f TNS %10.1f ps" \
      $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}

# Run each mode in a session of its own, because a session cannot drop one
# SDC for another. The func repair feeds the shift repair, and a last func
# session reads the result, since the shift buffers can slow func paths.
if {![info exists ::env(GRT_HOLD_MODE)]} {
  set start [clock seconds]
  set sessions {
    {func 5_1_grt.odb 5_1_grt_func.odb}
    {shift 5_1_grt_func.odb 5_1_grt.odb}
    {func 5_1_grt.odb {}}
  }
  set func_setup {}
  foreach session $sessions {
    lassign $session mode input output
    set ::env(GRT_HOLD_MODE) $mode
    set ::env(GRT_HOLD_INPUT) $input
    set ::env(GRT_HOLD_OUTPUT) $output
    set command [list [info nameofexecutable] -no_init -no_splash -threads $::env(NUM_CORES) -exit [info script]]
    set channel [open "|$command 2>@1" r]
    while {[gets $channel line] >= 0} {
      puts $line
      if {[regexp {^grt hold: func \S+\s+slow\s+setup WNS\s+(\S+)} $line -> slack]} {
        lappend func_setup $slack
      }
    }
    if {[catch {close $channel} message]} {
      error "grt hold: $mode session on $input failed: $message"
    }
  }
  file delete $results/5_1_grt_func.odb

  # Compare func setup at the slow corner on the result with the first
  # reading. A setup miss that repair made or deepened fails the stage.
  if {[llength $func_setup] != 3} {
    error "grt hold: [llength $func_setup] func setup readings at the slow corner, 3 expected"
  }
  set before [lindex $func_setup 0]
  set after [lindex $func_setup end]
  if {$after < 0 && $after < $before} {
    error "grt hold: func setup WNS at the slow corner went from $before to $after ps"
  }
  puts "grt hold: func setup WNS at the slow corner $before ps before, $after ps after"
  puts "grt hold: done in [expr {[clock seconds] - $start}] s"
  exit
}

# load the design at both corners
set mode $::env(GRT_HOLD_MODE)
set margin [dict get $margins $mode]
set input $::env(GRT_HOLD_INPUT)
set output $::env(GRT_HOLD_OUTPUT)
puts "grt hold: $mode mode on $input, hold margin $margin ps"
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/$input
if {![grt::have_routes]} {
  error "grt hold: $input has no global routes"
}
set block [ord::get_db_block]

# Read the mode's constraints with the tree built and before any parasitics.
# Read after them, an SDC crashed OpenSTA (in delaysInvalidFromFanin).
set ::clock_tree_built 1
cd $root
read_sdc flow/constraints/$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Estimate parasitics from the routes stored in the database. The stage's
# route.guide is written ahead of the repair in post_global_route.tcl and
# misses its buffers' nets. Read with read_guides, it put the worst shift
# hold 27 ps lower.
estimate_parasitics -global_routing
if {$output eq ""} {
  report_corners "$mode result"
  exit
}
report_corners "$mode before"

# Allow the HB delay cells for hold repair, as after the tree. Setup keeps
# its slack at every corner, since repair_timing -hold protects it.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells *HB*xp67*]
source flow/scripts/move_stranded.tcl

# set the router's layers and adjustments as in the stage
source $::env(FASTROUTE_TCL)
source flow/scripts/pre_global_route.tcl
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Repair, legalize and route in up to two rounds, because legalizing can
# move the new buffers away from the spots where repair timed them.
set dbu [$block getDbUnitsPerMicron]
set total 0
set total_area 0.0
for {set round 1} {$round <= 2} {incr round} {
  set old_cells [dict create]
  foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] 1
  }
  repair_timing -hold -hold_margin $margin -verbose

  # count the new cells and move stranded ones onto their loads
  set new_cells {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {![dict exists $old_cells [$inst getName]]} {
      lappend new_cells $inst
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
  }
  if {[llength $new_cells] == 0} {
    puts "grt hold: $mode round $round added no cells"
    break
  }
  set moved [move_stranded_cells $new_cells]
  incr total [llength $new_cells]
  set total_area [expr {$total_area + $area}]
  puts [format "grt hold: %s round %d %d new cells, %.1f um2, %d moved onto their loads" \
    $mode $round [llength $new_cells] $area $moved]

  # Legalize the new cells around the old ones, which stay locked. With
  # every cell free, the legalizer moved cells on the combiner's reset
  # fanout, and func setup at the slow corner fell from 2.8 to -24.2 ps.
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  set legal [expr {![catch {detailed_placement} message]}]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {!$legal} {
    puts "grt hold: $message, legalizing again with the old cells free"
    detailed_placement
  }
  global_route -end_incremental
  check_placement -verbose
  estimate_parasitics -global_routing
  report_corners "$mode round $round"
}
global_connect
puts [format "grt hold: %s %d new cells, %.1f um2" $mode $total $total_area]

report_corners "$mode after"

write_db $results/$output
puts "grt hold: wrote $output"
