# Gorlitz-SAB timing and congestion after global route

# Each mode runs in a session of its own, started by make grt-report. The
# session reads the mode's SDC with the tree built, before any parasitics,
# and takes the parasitics from the global routes of 5_1_grt.odb.

fconfigure stdout -buffering line
set mode $::env(REPORT_MODE)
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb

# read the mode's constraints from the repository root
set ::clock_tree_built 1
cd [file dirname [file dirname [file dirname [file normalize [info script]]]]]
read_sdc flow/constraints/$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate parasitics from the routes stored in the database. The stage's
# route.guide is written ahead of the repair after global route and misses
# the nets of its buffers.
estimate_parasitics -global_routing

# slack at each corner
foreach corner $::env(CORNERS) {
  puts [format "grt report: %-5s %-5s setup WNS %8.1f TNS %10.1f hold WNS %8.1f TNS %10.1f ps" $mode $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}

# worst paths of the slow setup and fast hold checks
report_checks -path_delay max -scenes [lindex $::env(CORNERS) 0] -group_path_count 3 -format end
report_checks -path_delay min -scenes [lindex $::env(CORNERS) end] -group_path_count 3 -format end

# Write the router's congestion map for the picture. The heatmap holds data
# only in a session started with -gui, and only from a global route run in
# that session, so the design is routed again here.
if {[info exists ::env(REPORT_HEATMAP)]} {
  source $::env(FASTROUTE_TCL)
  source [file join [pwd] flow/scripts/pre_global_route.tcl]
  global_route -allow_congestion -congestion_iterations 30
  gui::dump_heatmap Routing $::env(REPORT_HEATMAP)
  puts "grt report: congestion map written to $::env(REPORT_HEATMAP)"
}
