# Gorlitz-SAB layout settings

# floorplan
include $(FLOW_DIR)/outline.mk
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macro_placement.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/scripts/pass_zones.tcl
export MACRO_ROWS_HALO_X = 5
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl

# pins
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/io_placement.tcl
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

# placement
export PLACE_DENSITY = 0.62
# The routability mode ended 'could not reach target' with a weighted
# congestion of 1.39 and spread the cells evenly over the core, which made
# the wire 42% longer (placed HPWL 838,000 um against 592,000 um) and left
# global route with overflow. Timing-driven placement stays on.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/connect_supplies.tcl

# routing
# Signals stay on M1 to M7; M8 and M9 carry only the supply.
export MAX_ROUTING_LAYER = M7

# timing repair
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0
# Repair slew to 80% of the limit. With no margin, a BUFx10 left to drive
# 109 AO22 inputs over 25 um met the limit at global route and read 0.41 ns
# against 0.32 ns once routed and extracted.
export SLEW_MARGIN = 20

# reports
# Skip the stock metrics. test_mode selects the clock ahead of the port
# registers' reference pins, and their report_checks -from then never ends.
export SKIP_REPORT_METRICS = 1

# clock tree
# Port budgets follow the built tree, so repair runs in the hook after the
# SDC is read again with clock_tree_built set.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
