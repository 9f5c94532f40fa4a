# Gorlitz-SAB pass-through zones

# The 576-bit bus enters on the west edge and leaves on the east edge. The
# first register stage is placed within 12 um of the west edge and the second
# within 12 um of the east edge, in bit order and spread evenly over the rows
# between the macro rows (y = 46 to 93 um in the core), so each port path is
# short and the long hop between the stages has a whole cycle. Five registers
# a row in the 32 um band alone overflowed global routing there. The
# registers are found from the ports, through at most two buffers or
# inverters.
#
# The registers are placed here and stay fixed. Fences (odb regions and
# groups) do not hold them in this OpenROAD: the global placer counts the
# band's partial blockage as fixed area inside every fence and diverges
# (GPL-0304, GPL-0305), and the detailed placer's region check sees a fence
# 118 rows high as 30 rows and fails the registers above them (DPL-0008).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Align the zones to whole rows and sites. The zones end below the rows that
# the halo of the north macro row cuts short (from y = 92.9 um in the core).
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set zone_bottom [expr {[$core yMin] + int(ceil(46.0 * $dbu / $row_height)) * $row_height}]
set zone_top [expr {[$core yMin] + int(floor(93.0 * $dbu / $row_height)) * $row_height}]
set band_bottom [expr {[$core yMin] + int(ceil(52.0 * $dbu / $row_height)) * $row_height}]
set band_top [expr {[$core yMin] + int(floor(84.0 * $dbu / $row_height)) * $row_height}]
set zone_width [expr {int(round(12.0 * $dbu / $site_width)) * $site_width}]

# Return the cells between a pass-through port and its register, the register
# last, through at most two buffers or inverters.
proc pass_path {bterm} {
  set net [$bterm getNet]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set path {}
  for {set hop 0} {$hop < 3} {incr hop} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {$input != [$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDFH|DFFHQN)} $master]} {
        return [lappend path $inst]
      }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend path $inst
        foreach other [$inst getITerms] {
          if {[[$other getMTerm] getSigType] eq "SIGNAL" && [$other isInputSignal] != $input} {
            set next [$other getNet]
          }
        }
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  error "pass-through: no register behind [$bterm getName]"
}

# Place the registers of one stage in a zone, bit 0 at the bottom, the same
# number to every row give or take one, beside the row's end cap and taps.
proc place_stage {registers left right bottom top from_west} {
  set block [ord::get_db_block]
  set fixed {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isFixed] && [$box xMax] > $left && [$box xMin] < $right && [$box yMin] >= $bottom && [$box yMax] <= $top} {
      dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $bottom && [$box yMax] <= $top} {
      lappend rows [list [$box yMin] $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set count [llength $registers]
  set placed 0
  set index 0
  foreach entry $rows {
    set row [lindex $entry 1]
    set box [$row getBBox]
    incr index
    set quota [expr {$index * $count / [llength $rows] - $placed}]
    set taken [expr {[dict exists $fixed [$box yMin]] ? [dict get $fixed [$box yMin]] : {}}]
    set site_width [[$row getSite] getWidth]
    set x [expr {$from_west ? $left : $right}]
    for {set column 0} {$column < $quota && $placed < $count} {} {
      set inst [lindex $registers $placed]
      set width [[$inst getMaster] getWidth]
      set x0 [expr {$from_west ? $x : $x - $width}]
      set x1 [expr {$x0 + $width}]
      if {$x0 < $left || $x1 > $right} {
        break
      }
      set clash ""
      foreach span $taken {
        if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
          set clash $span
        }
      }
      if {$clash ne ""} {
        set x [expr {$from_west ? [lindex $clash 1] : [lindex $clash 0]}]
        continue
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x0 [$box yMin]
      $inst setPlacementStatus FIRM
      set x [expr {$from_west ? $x1 : $x0}]
      incr placed
      incr column
    }
  }
  if {$placed < [llength $registers]} {
    error "pass zones: only $placed of [llength $registers] registers fit"
  }
}

# collect both register stages in bit order
set first_stage {}
set second_stage {}
for {set bit 0} {$bit < 576} {incr bit} {
  lappend first_stage [lindex [pass_path [$block findBTerm "pass_in_data\[$bit\]"]] end]
  lappend second_stage [lindex [pass_path [$block findBTerm "pass_out_data\[$bit\]"]] end]
}

place_stage $first_stage [$core xMin] [expr {[$core xMin] + $zone_width}] $zone_bottom $zone_top 1
place_stage $second_stage [expr {[$core xMax] - $zone_width}] [$core xMax] $zone_bottom $zone_top 0
puts "pass zones: 576 first-stage registers at the west edge, 576 second-stage registers at the east edge"

# Take logic between the zones at about half the density of the rest. The
# band is not blocked, so that the north and south halves keep their room,
# but it stays light enough for the bus to cross on M4 and M6. The global
# placer counts the blocked 30% as fixed area against its target density of
# 62%, which leaves the band about 32% for cells.
create_blockage -region [list \
  [expr {double([$core xMin] + $zone_width) / $dbu}] [expr {double($band_bottom) / $dbu}] \
  [expr {double([$core xMax] - $zone_width) / $dbu}] [expr {double($band_top) / $dbu}]] \
  -max_density 70
