# Gorlitz-SAB stranded repair cells

# Move each new cell that repair left outside the rows (on a port pin, over a
# macro or in a pin channel) onto a standard cell that it drives, or else onto
# the cell that drives it. The north macros are taller than the legalizer's
# reach, and detailed placement failed on hold buffers under the north pins
# (DPL-0036, run cts-5) and on a long-wire buffer in a far tracker channel
# (runs grt-6 to grt-9).
proc move_stranded_cells {new_cells} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    lappend rows [$row getBBox]
  }
  set count 0
  foreach inst $new_cells {
    lassign [$inst getLocation] x y
    set outside 1
    foreach box $rows {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set outside 0
        break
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
