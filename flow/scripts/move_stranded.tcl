# Gorlitz-SAB stranded repair cells

# Move each new cell that repair left on a port pin, outside the core or over
# a macro, onto the cell that it drives. Under the north pins the macros are
# taller than the legalizer's reach, and detailed placement failed on such
# hold buffers (DPL-0036, run cts-5).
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
    if {!$outside || $output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
        $inst setLocation {*}[[$iterm getInst] getLocation]
        incr count
        break
      }
    }
  }
  return $count
}
