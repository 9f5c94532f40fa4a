# Gorlitz-SAB repair after global route

# Repair as the stock global route step does, with its incremental repair
# turned off (SKIP_INCREMENTAL_REPAIR), so that cells left over a macro or
# outside the rows move onto their loads before each legalization. In the
# stock step a long-wire buffer on a far tracker macro net stood over the
# macro, and detailed placement failed (DPL-0036, runs grt-6 and grt-7).
source [file join [file dirname [info script]] move_stranded.tcl]

proc grt_new_cells {old_cells} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $old_cells [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Legalize, and where that fails, move every new cell onto the cell that
# drives it and legalize again.
proc grt_legalize {new_cells} {
  if {![catch {detailed_placement} message]} {
    return
  }
  puts "grt repair: $message, new cells moved onto their drivers"
  foreach inst $new_cells {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$input getNet] getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && ![[$driver getMaster] isBlock]} {
        $inst setLocation {*}[$driver getLocation]
        break
      }
    }
  }
  detailed_placement
}

proc grt_cell_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# repair slew, capacitance and wire length
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set old_cells [grt_cell_names]
repair_design_helper
set new_cells [grt_new_cells $old_cells]
puts "grt repair: design [llength $new_cells] new cells, [move_stranded_cells $new_cells] moved onto their loads"
global_route -start_incremental
grt_legalize $new_cells
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# repair setup and hold
estimate_parasitics -global_routing
set old_cells [grt_cell_names]
repair_timing_helper
set new_cells [grt_new_cells $old_cells]
puts "grt repair: timing [llength $new_cells] new cells, [move_stranded_cells $new_cells] moved onto their loads"
global_route -start_incremental
grt_legalize $new_cells
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
