# Gorlitz-SAB ECO on the routed design

# Slew, capacitance and hold are repaired for both modes in one session, so that the design is
# routed again only once. The flow SDC leaves test_mode and scan_en free, so
# scan_clk reaches every register beside the functional clocks. The held
# functional ports get shift mode's 0 ps minimum against scan_clk on top.
# The routed database is extracted as the final report does, hold is
# repaired with HB buffers only, the old cells stay where they are, and only
# the nets that the new and resized cells touch are routed again.

fconfigure stdout -buffering line
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# Extraction drops the router's patches from the database, so the routed
# input is extracted in a session of its own that writes only the SPEF.
set spef [file rootname $::env(ECO_OUTPUT)]_before.spef
if {[info exists ::env(ECO_EXTRACT)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}
set command [list [info nameofexecutable] -no_init -no_splash -exit [info script]]
set ::env(ECO_EXTRACT) 1
exec {*}$command >@ stdout 2>@ stderr
unset ::env(ECO_EXTRACT)

# worst hold and setup slack at each corner
proc report_corners {label} {
  foreach corner $::env(CORNERS) {
    puts [format "eco: %-6s %-5s setup WNS %8.1f TNS %10.1f hold WNS %8.1f TNS %10.1f ps" \
      $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}

# read the constraints with the tree built, before any parasitics
set ::clock_tree_built 1
cd [file dirname [file dirname [file dirname [file normalize [info script]]]]]
read_sdc flow/constraints/flow.sdc
# Take the reference pin that the SDC's own at_mean_arrival chose. Called
# again once the SDC's exceptions exist, it ran for over 20 minutes.
set chosen [array names ::clock_arrival::chosen scan_clk,*]
if {[llength $chosen] != 1} {
  error "eco: [llength $chosen] scan_clk reference pins chosen by the SDC, 1 expected"
}
set scan [list -clock scan_clk -reference_pin $::clock_arrival::chosen([lindex $chosen 0])]
set held {mesh_* link_tx_* link_rx_* pass_* ring_in_* ring_out_*}
set_input_delay {*}$scan -min 0 -add_delay [get_ports -filter "direction == input" $held]
set_output_delay {*}$scan -min 0 -add_delay [get_ports -filter "direction == output" $held]

# With the tree built, test_mode's bound takes the mean scan_clk latency as
# its start and fails, as in cts_repair.tcl. Both sign-off modes hold
# test_mode constant, and this stage repairs hold only.
set_false_path -setup -from [get_ports test_mode]

# scan_en reaches each scan output through the gate that holds the port low
# outside shift. The flow SDC leaves scan_en free, and that path then has
# 5,000 ps of input and 5,000 ps of output budget in one 10,000 ps scan_clk
# cycle, and failed by 360 to 420 ps (run cts-9). Both sign-off modes hold
# scan_en constant, so the path never switches there, and repair leaves it.
set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

read_spef $spef
report_corners before

# note the cells and their places before the repair
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair slew and capacitance with the flow's margins, then hold with the HB
# delay cells, 5 ps to spare. The platform bars the HB cells with all other
# *xp* cells. The router follows the changes from here.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
unset_dont_use [get_lib_cells *HB*xp67*]
repair_timing -hold -hold_margin 5 -verbose

# Place the new buffers around the old cells, which stay locked. Where a
# buffer finds no room that way, legalize again with every cell free.
set new_cells {}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $old_cells [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend new_cells $inst
  }
}
puts "eco: added [llength $new_cells] cells"

# move stranded repair cells onto their loads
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

# Route the nets of the new, moved and resized cells again. The net that a buffer
# splits keeps wires to a pin it no longer has, so its wires go too.
set moved {}
foreach inst $locked {
  if {[list [$inst getLocation] [[$inst getMaster] getName]] ne [dict get $old_cells [$inst getName]]} {
    lappend moved $inst
  }
}
puts "eco: moved or resized [llength $moved] old cells"
set touched 0
foreach inst [concat $new_cells $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr touched
    }
  }
}
puts "eco: cleared the wires of $touched nets"
global_route -end_incremental
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(ECO_OUTPUT)
puts "eco: wrote [file tail $::env(ECO_OUTPUT)]"

# report each corner on the routed result
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_corners after
report_checks -path_delay min -group_path_count 3 -format end -scenes [lindex $::env(CORNERS) end]
