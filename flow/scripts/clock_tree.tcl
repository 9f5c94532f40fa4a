# Gorlitz-SAB clock tree plan

set block [ord::get_db_block]

# Estimate clock wires as M5. Global routing gives clock nets M4 to M7, whose
# resistance is close to M5's 19 ohm/um, while the platform's clock wire
# model has 51 ohm/um.
set_wire_rc -clock -layer M5

# Build each domain's tree from SLVT BUFx12 under a BUFx24 root, starting
# at the clock_mux output. With LVT the core tree alone took 320 ps of the
# 350 ps insertion limit at the slow corner. The tree step reads these
# arguments after this hook.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx24_ASAP7_75t_SL -buf_list BUFx12_ASAP7_75t_SL]

# Give the clock muxes SLVT and move each to the centre of its registers,
# where the tree's root buffer will stand. Placement left them at their
# clock ports on the die edge. Fed over the long port wire, the RTL's RVT
# AO22x2 took 140 ps at the slow corner, and driving that wire itself the
# SLVT one took 70 ps.
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![regexp {u_(core|link|ring)_mux[./]u_cell$} [$inst getName] -> domain]} {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
  set net [[$inst findITerm Y] getNet]
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr sinks
    }
  }
  $inst setLocation [expr {int($sum_x / $sinks)}] [expr {int($sum_y / $sinks)}]
  puts [format "clock plan: %s tree starts at %s (%s) on net %s, moved to the centre of its %d sinks (%.1f, %.1f)" \
    $domain [$inst getName] [[$inst getMaster] getName] [$net getName] $sinks \
    [expr {$sum_x / $sinks / $dbu}] [expr {$sum_y / $sinks / $dbu}]]
}

# Drive each clock port's wire to its mux from an SLVT BUFx24 at the pin.
# The tree builder takes that buffer for one of its own and leaves the net
# alone. Behind an LVT port buffer it put two BUFx24 levels between scan_clk
# and the three muxes, and core insertion in shift mode was 46 ps longer
# (runs cts-5 and cts-6).
set core [$block getCoreArea]
foreach port {core_clk link_clk ring_clk scan_clk} {
  set box [[$block findBTerm $port] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2 * $dbu) / double($dbu)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 2 * $dbu) / double($dbu)}]
  insert_buffer -net $port -buffer_cell BUFx24_ASAP7_75t_SL -location [list $x $y] \
    -buffer_name clock_port_${port} -net_name clock_port_${port}_net
  puts "clock plan: $port drives a BUFx24 at ([format %.1f $x], [format %.1f $y])"
}

# Give the core mux a scan_clk buffer of its own at the pin. Sharing the
# port buffer with the link and ring muxes, the core mux took scan_clk 21 ps
# after core_clk at the slow corner (run final-2).
set scan_net [[$block findBTerm scan_clk] getNet]
set shared [[lindex [$scan_net getITerms] 0] getInst]
set core_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL] clock_port_scan_clk_core]
$core_buffer setLocation {*}[$shared getLocation]
$core_buffer setPlacementStatus PLACED
[$core_buffer findITerm A] connect $scan_net
set core_net [odb::dbNet_create $block clock_port_scan_clk_core_net]
$core_net setSigType CLOCK
[$core_buffer findITerm Y] connect $core_net
foreach iterm [[[$shared findITerm Y] getNet] getITerms] {
  if {[regexp {u_core_mux[./]u_cell$} [[$iterm getInst] getName]]} {
    $iterm disconnect
    $iterm connect $core_net
    puts "clock plan: scan_clk drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$core_buffer getName]"
  }
}

# Take the macro clock pins off the trees. The builder would put all macros
# of a clock on one macro tree of its own, which came out 100 ps late against
# the flops that drive them. post_cts.tcl hangs each pin on an early tap of
# its domain's register tree instead.
set ::clock_macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^[wr]?clk$} $pin] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::clock_macro_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "clock plan: [llength $::clock_macro_pins] macro clock pins taken off the trees"
