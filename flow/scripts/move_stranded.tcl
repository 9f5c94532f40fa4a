# Gorlitz-SAB stranded repair cells

# Move each new cell that repair left on a port pin, outside the core or over
# a macro, onto a standard cell that it drives, or else onto the cell that
# drives it. Under the north pins the macros are taller than the legalizer's
# reach, and detailed placement failed on such hold buffers (DPL-0036, run
# cts-5) and on a long-wire buffer into a far tracker macro (run grt-8).
proc move_stranded_cells {new_cells} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set blocked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocked [$inst getBBox]
    }
  }
  set count 0
  foreach inst $new_cells {
    lassign [$inst getLocation] x y
    set outside [expr {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]}]
    foreach box $blocked {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set outside 1
      }
    }
    set output [$inst findITerm Y]
    set input [$inst findITerm A]
    if {!$outside || $output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set target ""
    foreach iterm [[$output getNet] getITerms] {
      set other [$iterm getInst]
      if {[$iterm isInputSignal] && $other ne $inst && ![[$other getMaster] isBlock]} {
        set target $other
        break
      }
    }
    if {$target eq "" && $input ne "NULL" && [$input getNet] ne "NULL"} {
      foreach iterm [[$input getNet] getITerms] {
        set other [$iterm getInst]
        if {[$iterm isOutputSignal] && $other ne $inst && ![[$other getMaster] isBlock]} {
          set target $other
          break
        }
      }
    }
    if {$target ne ""} {
      $inst setLocation {*}[$target getLocation]
      incr count
    }
  }
  return $count
}
