# Gorlitz-SAB timing repair after the clock tree

fconfigure stdout -buffering line

# worst setup and hold slack and setup TNS at each corner
proc report_corners {label} {
  foreach corner $::env(CORNERS) {
    puts [format "cts repair: %-6s %-5s setup WNS %8.1f TNS %10.1f hold WNS %8.1f ps" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min]]
  }
}

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb

# Read the constraints with the tree built and before any parasitics exist.
# The port budgets then count from the mean clock arrival at the port
# registers. Read again in the tree step, after its parasitics, this SDC
# crashed OpenSTA (signal 11 in delaysInvalidFromFanin).
set ::clock_tree_built 1
cd [file dirname [file dirname [file dirname [file normalize [info script]]]]]
read_sdc $::env(FLOW_SDC_FILE)

# With the tree built, test_mode's input delay takes the mean scan_clk
# latency (about 430 ps at the slow corner) as its arrival, and its
# 1,000 ps bound with -ignore_clock_latency then failed at 6,900 register
# inputs. Both sign-off modes hold test_mode constant, so repair leaves
# these paths out rather than bury the reset tree in buffers.
set_false_path -setup -from [get_ports test_mode]

# scan_en reaches each scan output through the gate that holds the port low
# outside shift. The flow SDC leaves scan_en free, and that path then has
# 5,000 ps of input and 5,000 ps of output budget in one 10,000 ps scan_clk
# cycle, and failed by 360 to 420 ps (run cts-9). Both sign-off modes hold
# scan_en constant, so the path never switches there, and repair leaves it.
set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]

# Repair hold at the held functional ports as shift mode times them too:
# from 0 ps against the mean scan_clk arrival over all three trees. The flow
# SDC gives them 30 to 5,000 ps against their own clocks, and global route
# missed shift hold by 28 ps at the mesh inputs (run grt-1) and, with 0 ps
# against their own clocks, by 14 ps at the mesh inputs and 10 ps at the
# ring outputs (run grt-2).
set scan [at_mean_arrival scan_clk]
set held {mesh_* link_tx_* link_rx_* pass_* ring_in_* ring_out_*}
set_input_delay {*}$scan -min 0 -add_delay [get_ports -filter "direction == input" $held]
set_output_delay {*}$scan -min 0 -add_delay [get_ports -filter "direction == output" $held]

# estimate parasitics with the clock wires on M5, as in the tree step
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners before

# Allow the HB delay cells for hold repair. The platform bars them with all
# other *xp* cells, and RVT, which the flow also loads, gives slower buffers.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells *HB*xp67*]

# Repair setup with 20 ps and hold with 10 ps to spare for the routed
# parasitics. Global route took 55 to 65 ps from the combiner paths (run grt-1).
# The flow's 20 ps would buffer most of the short scan hops as well.
set old_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set old_cells [$inst getName] 1
}
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose

# move stranded repair cells onto their loads
source flow/scripts/move_stranded.tcl
set new_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $old_cells [$inst getName]]} {
    lappend new_cells $inst
  }
}
puts "cts repair: [llength $new_cells] new cells, [move_stranded_cells $new_cells] moved onto their loads"

# legalize and connect the new cells
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
if {[catch {detailed_placement} message]} {
  check_placement -verbose
  error $message
}
check_placement -verbose
global_connect

# report each corner after repair
estimate_parasitics -placement
report_corners after

write_db $::env(RESULTS_DIR)/4_cts.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
puts "cts repair: wrote 4_cts.odb and 4_cts.sdc"
