# Gorlitz-SAB scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# trace a clock net back through buffers to its clock mux
proc scan_clock_root {net} {
  upvar #0 ::scan_clock_roots roots
  set name [$net getName]
  if {[info exists roots($name)]} {
    return $roots($name)
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    error "scan stitch: clock net $name has no driving cell"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^u_clock_reset[./]u_([a-z]+)_mux[./]} [$inst getName] -> domain]} {
    set root [list $domain 0]
  } elseif {[regexp {^(BUF|HB[0-9]|INV|ICG)} $master]} {
    set input_pin [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set input_net [[$inst findITerm $input_pin] getNet]
    if {$input_net eq "NULL"} {
      error "scan stitch: [$inst getName] on clock net $name has no input"
    }
    lassign [scan_clock_root $input_net] domain inversions
    if {[string match INV* $master]} {
      incr inversions
    }
    set root [list $domain $inversions]
  } else {
    error "scan stitch: clock net $name is driven by [$inst getName] ($master), not by a buffer or a clock mux"
  }
  set roots($name) $root
  return $root
}

# remove buffers that were left without a load
proc scan_remove_dead_buffers {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        return
      }
    }
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]]} {
      return
    }
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ::scan_dead_buffers
    set net $input_net
  }
}

# place a port buffer at its pin, inside the core
proc scan_place_at_pin {inst term core} {
  set master [$inst getMaster]
  set box [$term getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# sort points along a serpentine of horizontal stripes
proc scan_serpentine {points stripe bottom flip_y flip_x} {
  set keyed {}
  set top 0
  foreach point $points {
    set row [expr {int(([lindex $point 2] - $bottom) / $stripe)}]
    if {$row > $top} {
      set top $row
    }
  }
  foreach point $points {
    lassign $point inst x y
    set row [expr {int(($y - $bottom) / $stripe)}]
    if {$flip_y} {
      set row [expr {$top - $row}]
    }
    set direction [expr {(($row + $flip_x) % 2) ? -1 : 1}]
    lappend keyed [list $row [expr {$direction * $x}] $point]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend sorted [lindex $item 2]
  }
  return $sorted
}

# find the scan flops and the clock gates
set flops {}
set clock_gates {}
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL" && [$master findMTerm QN] ne "NULL"} {
    lappend flops $inst
  } elseif {[string match ICG* $master_name]} {
    lappend clock_gates $inst
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
    dict incr others $master_name
  }
}
if {[llength $flops] == 0} {
  error "scan stitch: no scan flops"
}
if {![[lindex $flops 0] isPlaced]} {
  error "scan stitch: the flops are not placed, so they cannot be ordered by location"
}
dict for {master_name count} $others {
  puts "scan stitch: $count $master_name are not scan flops and stay off the chains"
}

# Check that no chain is stitched yet. Placement may have buffered QN, so SI
# can hang on a buffered copy of its own QN.
foreach inst $flops {
  set net [[$inst findITerm SI] getNet]
  set source NULL
  while {$net ne "NULL"} {
    set source NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq "NULL" || ![regexp {^(BUF|HB[0-9])} [[[$source getInst] getMaster] getName]]} {
      break
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
  if {$source eq "NULL" || [$source getInst] ne $inst} {
    error "scan stitch: SI of [$inst getName] is not on its own QN, so the chains are stitched already"
  }
  if {[[$inst findITerm SE] getNet] eq "NULL"} {
    error "scan stitch: SE of [$inst getName] is open"
  }
}

# group the flops by the clock mux that their tree starts from
array unset ::scan_clock_roots
set domains {}
foreach inst $flops {
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan stitch: CLK of [$inst getName] is open"
  }
  lassign [scan_clock_root $clock_net] domain inversions
  if {$inversions % 2} {
    error "scan stitch: [$inst getName] sees an inverted $domain clock"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend domains $domain [list $inst $x $y]
}

# order the domains from the smallest
set domain_order {}
foreach domain [dict keys $domains] {
  lappend domain_order [list $domain [llength [dict get $domains $domain]]]
}
set domain_order [lsort -integer -index 1 $domain_order]

# Give each domain stripes of sqrt(3 A / n) for n flops over an area A. A
# hop then costs about 1 / (density x stripe) along the stripe and a third of
# the stripe across it, and that sum is least there.
set core [$block getCoreArea]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set stripes {}
foreach entry $domain_order {
  set domain [lindex $entry 0]
  set points [dict get $domains $domain]
  set xs [lsort -real [lmap point $points {lindex $point 1}]]
  set ys [lsort -real [lmap point $points {lindex $point 2}]]
  set area [expr {([lindex $xs end] - [lindex $xs 0] + $row_height) * ([lindex $ys end] - [lindex $ys 0] + $row_height)}]
  set rows [expr {max(1, round(sqrt(3.0 * $area / [llength $points]) / $row_height))}]
  dict set stripes $domain [list [expr {$rows * $row_height}] [lindex $ys 0]]
}

# Lay each domain along the serpentine that starts nearest the end of the
# last one. The first starts at the west edge, where the scan ports are.
set anchor_x [expr {double([$core xMin]) / $dbu}]
set anchor_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set sequence {}
foreach entry $domain_order {
  set domain [lindex $entry 0]
  set best {}
  set best_distance {}
  foreach flip_y {0 1} {
    foreach flip_x {0 1} {
      lassign [dict get $stripes $domain] stripe bottom
      set order [scan_serpentine [dict get $domains $domain] $stripe $bottom $flip_y $flip_x]
      lassign [lindex $order 0] inst x y
      set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $order
        set best_distance $distance
      }
    }
  }
  foreach point $best {
    lappend sequence [list [lindex $point 0] $domain [lindex $point 1] [lindex $point 2]]
  }
  lassign [lindex $best end] inst anchor_x anchor_y
}

# cut the sequence into balanced chains
set chain_count 16
set total [llength $sequence]
set short_length [expr {$total / $chain_count}]
set long_chains [expr {$total % $chain_count}]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$short_length + ($chain < $long_chains ? 1 : 0)}]
  lappend chains [lrange $sequence $start [expr {$start + $length - 1}]]
  incr start $length
}

# Keep synchronizer first stages off the chain ends and off the lockup
# latches. Either would give the first stage a second load, which the
# crossing check rejects, so such a flop swaps with an earlier flop of its
# own domain in the same chain.
set moves 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set last [expr {[llength $members] - 1}]
  set guarded [list $last]
  for {set k 0} {$k < $last} {incr k} {
    if {[lindex $members $k 1] ne [lindex $members [expr {$k + 1}] 1]} {
      lappend guarded $k
    }
  }
  foreach k $guarded {
    set member [lindex $members $k]
    if {![string match *stage1* [[lindex $member 0] getName]]} {
      continue
    }
    set swap -1
    for {set j [expr {$k - 1}]} {$j >= 0} {incr j -1} {
      set other [lindex $members $j]
      if {[lindex $other 1] ne [lindex $member 1]} {
        break
      }
      if {$j ni $guarded && ![string match *stage1* [[lindex $other 0] getName]]} {
        set swap $j
        break
      }
    }
    if {$swap < 0} {
      error "scan stitch: chain $chain cannot keep [[lindex $member 0] getName] off a chain end"
    }
    lset members $k [lindex $members $swap]
    lset members $swap $member
    puts "scan stitch: [[lindex $member 0] getName] moved back from place $k of chain $chain"
    incr moves
  }
  lset chains $chain $members
}

# find the scan ports
set scan_in_terms {}
set scan_out_terms {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in_term [$block findBTerm "scan_in\[$chain\]"]
  set scan_out_term [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in_term eq "NULL" || $scan_out_term eq "NULL"} {
    error "scan stitch: no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set port_net [$scan_in_term getNet]
  if {$port_net ne "NULL" && [llength [$port_net getITerms]] > 0} {
    error "scan stitch: scan_in\[$chain\] already has loads"
  }
  lappend scan_in_terms $scan_in_term
  lappend scan_out_terms $scan_out_term
}

# remove the tie cells, and any buffers after them, that hold scan_out low
set ties_removed 0
foreach scan_out_term $scan_out_terms {
  set net [$scan_out_term getNet]
  $scan_out_term disconnect
  while {$net ne "NULL"} {
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      odb::dbNet_destroy $net
      break
    }
    set inst [[lindex $iterms 0] getInst]
    set master_name [[$inst getMaster] getName]
    if {[llength $iterms] > 1 || ![regexp {^(TIE|BUF|HB[0-9])} $master_name]} {
      error "scan stitch: [$scan_out_term getName] is held by [$inst getName] ($master_name), not by a tie cell"
    }
    set input_net NULL
    if {[string match TIE* $master_name]} {
      incr ties_removed
    } else {
      set input_net [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# Buffer each scan port, since the flow's buffer_ports ran before these
# ports had loads. Each buffer starts at its pin, and the detailed placer
# legalizes it.
regexp {_ASAP7_75t_([A-Z]+)$} [[[lindex $flops 0] getMaster] getName] -> vt
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$vt]
set output_master [$db findMaster AND2x2_ASAP7_75t_$vt]
set scan_en_net [[$block findBTerm scan_en] getNet]
set scan_in_nets {}
set scan_out_gates {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in_term [lindex $scan_in_terms $chain]
  set port_net [$scan_in_term getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block [$scan_in_term getName]]
    $scan_in_term connect $port_net
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_input_$chain]
  scan_place_at_pin $buffer $scan_in_term $core
  [$buffer findITerm A] connect $port_net
  set buffered_net [odb::dbNet_create $block scan_input_${chain}_y]
  [$buffer findITerm Y] connect $buffered_net
  lappend scan_in_nets $buffered_net

  # Gate each scan output with scan_en, so that it stays low in func mode as
  # the RTL's tie does. Otherwise the flop that ends a chain, in whatever
  # domain, reaches a port that the constraints time against core_clk, and
  # sign-off counts it as a crossing.
  set scan_out_term [lindex $scan_out_terms $chain]
  set port_net [odb::dbNet_create $block [$scan_out_term getName]]
  $scan_out_term connect $port_net
  set buffer [odb::dbInst_create $block $buffer_master scan_output_$chain]
  scan_place_at_pin $buffer $scan_out_term $core
  [$buffer findITerm Y] connect $port_net
  set gate [odb::dbInst_create $block $output_master scan_gate_$chain]
  scan_place_at_pin $gate $scan_out_term $core
  set gated_net [odb::dbNet_create $block scan_gate_${chain}_y]
  [$gate findITerm Y] connect $gated_net
  [$buffer findITerm A] connect $gated_net
  [$gate findITerm B] connect $scan_en_net
  lappend scan_out_gates $gate
}

# Stitch each chain. Where it passes from one clock tree to the next, a
# DLLx1 lockup latch clocked by the launching flop's clock takes the hop. The
# latch is transparent while that clock is low, so it passes the launched bit
# at the falling edge and holds it through the next rising edge. The
# capturing tree may then be up to half a scan cycle late without a hold
# miss. The latch does not invert, so a chain inverts once for each flop.
set ::scan_dead_buffers 0
set latches_added 0
set chain_map {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set source_net [lindex $scan_in_nets $chain]
  set previous {}
  set latches 0
  set trees [lindex $members 0 1]
  set hop_length 0.0
  foreach member $members {
    lassign $member inst domain x y
    if {$previous ne ""} {
      lassign $previous launch launch_domain launch_x launch_y
      set hop_length [expr {$hop_length + abs($x - $launch_x) + abs($y - $launch_y)}]
      if {$domain ne $launch_domain} {
        regexp {_ASAP7_75t_([A-Z]+)$} [[$launch getMaster] getName] -> vt
        set latch_master [$db findMaster DLLx1_ASAP7_75t_$vt]
        if {$latch_master eq "NULL"} {
          error "scan stitch: no DLLx1_ASAP7_75t_$vt"
        }
        set latch_name scan_lockup_${chain}_$latches
        set latch [odb::dbInst_create $block $latch_master $latch_name]
        [$latch findITerm D] connect $source_net
        [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
        set source_net [odb::dbNet_create $block ${latch_name}_q]
        [$latch findITerm Q] connect $source_net
        # place the latch on its launching flop, for the placement after this hook
        $latch setLocation {*}[$launch getLocation]
        $latch setPlacementStatus PLACED
        incr latches
        lappend trees $domain
      }
    }
    set scan_in_term [$inst findITerm SI]
    set old_net [$scan_in_term getNet]
    $scan_in_term disconnect
    $scan_in_term connect $source_net
    scan_remove_dead_buffers $old_net
    set source_net [[$inst findITerm QN] getNet]
    set previous $member
  }
  [[lindex $scan_out_gates $chain] findITerm A] connect $source_net
  incr latches_added $latches
  set first [[lindex $members 0 0] getName]
  set last [[lindex $members end 0] getName]
  lappend chain_map [list $chain [llength $members] $latches [llength $members] [join $trees >] \
    [format %.0f $hop_length] $first $last]
}

# hold each clock gate open in shift
foreach inst $clock_gates {
  set test_enable [$inst findITerm SE]
  $test_enable disconnect
  $test_enable connect $scan_en_net
}

# connect the supply pins of the new cells
global_connect

# report the chains
puts "scan stitch: [llength $flops] flops in $chain_count chains"
foreach entry $domain_order {
  lassign $entry domain count
  puts "scan stitch: domain $domain has $count flops, stripes of [format %.2f [lindex [dict get $stripes $domain] 0]] um"
}
puts [format "scan stitch: %5s %6s %9s %8s  %s" chain flops crossings hop_um trees]
set total_hop 0
foreach entry $chain_map {
  lassign $entry chain length latches inversions trees hop_length
  puts [format "scan stitch: %5d %6d %9d %8d  %s" $chain $length $latches $hop_length $trees]
  set total_hop [expr {$total_hop + $hop_length}]
}
puts "scan stitch: $latches_added lockup latches added, $moves synchronizer stages moved off chain ends"
puts "scan stitch: $::scan_dead_buffers buffers of QN left without a load were removed"
puts "scan stitch: $ties_removed scan_out tie cells removed, [expr {2 * $chain_count}] port buffers added"
puts "scan stitch: [llength $clock_gates] clock gates held open by scan_en"
puts "scan stitch: $total_hop um of flop to flop distance"

# write the chain map for the shift simulation
if {[info exists ::env(SCAN_CHAIN_MAP)]} {
  set map_file $::env(SCAN_CHAIN_MAP)
} else {
  set map_file [file join $::env(RESULTS_DIR) scan_chains.map]
}
set stream [open $map_file w]
puts $stream "# Generated by flow/scripts/scan_stitch.tcl. Do not edit."
puts $stream "# chain flops latches inversions trees hop_um first_flop last_flop"
foreach entry $chain_map {
  puts $stream [join $entry " "]
}
close $stream
puts "scan stitch: chain map written to $map_file"
