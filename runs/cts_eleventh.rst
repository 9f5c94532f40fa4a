========================================================================
Eleventh clock tree record: far macro chains at a second copy of the mux
========================================================================

On final-9 the macro lead of the clock tree check still failed: four core
macro clock pins led their earliest driving flops by less than 25 ps at FF
(``cts_tenth.rst``). This record gives the cause, a what-if on final-9, the
stopped first trial of the new ECO step and the run that the flow now
follows.

Cause: wire delay against cell delay
====================================

A short script (kept outside the repository) traced the clock paths of the
four short pins and of their earliest driving flops on final-9 with its
extracted parasitics, in ps (each stage's output, FF / SS):

=====================================  ========================  ==================================
Stage                                  ``g_data[7]`` clock pin   ``merge_data[241]`` (its driver)
=====================================  ========================  ==================================
core mux output                        64.8 / 105.5              64.8 / 105.5
trunk (``clock_trunk_core``)           86.0 / 139.4              --
feed at (101.1, 85.6)                  102.5 / 168.9             --
tap at (206.7, 48.3), after 142 um     168.2 / 255.2             --
register tree, five levels             --                        165.2 / 262.4
leaf (BUFx2 R)                         --                        192.5 / 321.0
pin                                    173.0 / 260.1             193.0 / 321.6
=====================================  ========================  ==================================

The 142 um leg from the feed to the tap takes 65.7 ps at FF and 86.3 ps at
SS. Split by the feed's own corner ratio (16.5 ps at FF, 29.5 ps at SS),
about 40 ps of it is wire delay, which is the same at both corners. The
driving flops sit behind cell delay alone, which grows 1.6 to 1.8 times
from FF to SS. So the pin is late at FF for its time at SS (ratio 0.665)
and the flops are early at FF for theirs (0.60). The lead is measured at FF
and the skew floor at SS (the latest core sink, 325.1 ps, less 80 ps and
the 1.5 ps margin: 246.6 ps), and the pin stood 13.5 ps above that floor
with its chain at the fastest flavour.

The remedy is a start with less delay ahead of the leg, and slower
flavours, whose delay grows more from FF to SS than a wire's, to bring the
pin back up to the floor at SS. The core mux copy of the tree step
(``post_cts.tcl``) is such a start: its output is at 70.6 ps at FF against
the trunk's 86.0 ps. It carried nine feeds, and every feed adds about 1 ps.

What-if on final-9: a second copy of the mux
============================================

A what-if session on final-9 (its database and SPEF; the new net without
parasitics, the moved feeds' old nets with theirs) created a second copy of
the core mux beside the first, hung on the mux's four inputs, and moved the
feeds of the four short pins onto it (three from the trunk, ``g_data[6]``
from the first copy). For each cell of the copy, each moved chain then
took the flavours (feed and tap, nine pairs) that made its pin earliest at
FF while it stayed 1 ps above the floor at SS. It read a least lead of the
four of 34.1 to 36.3 ps with every copy cell but AO22x2 SL, at the same
skew and setup. That estimate was wrong by about 20 ps at FF, as run eco-13
below showed: the copy's inputs had no parasitics, so the timer gave its
clock input the arrival and the 10 ps edge of the port buffer's output,
where the mux's own clock input, 93 um of wire further, sees the edge 16 ps
later and 45 ps slow.

The ECO step: ``start`` in ``clock_size.tcl`` (trial)
=====================================================

The trial versions of the ECO's clock session began their sizing with a
step ``start``: the chains of the core macro pins still short of 27 ps
after the flavour tuning, hung on the trunk or on the first copy, worst
first and at most eight, moved onto a new copy of the core mux
(``clock_early_2.u_core_mux.u_cell``, on the mux's inputs). The copy was
tried as AO22x2 and AO22x1 in each flavour; for each, the moved chains took
their flavours as in the what-if, and ``finish_edits`` routed the copy's
nets and the two start nets that the feeds left. Two changes to
``eco.tcl`` went with it: a cell changed only in flavour keeps its place
and its wires (the SL, L and R flavours share one LEF footprint), and the
three pins that eco-10 and eco-11 found without access point on route-9
(``DRT-1231``) are cleared from the first routing session on. None of this
is in the flow's scripts; ``runs/eco-14.patch`` holds the last trial's
version.

Run eco-12 (stopped in its clock session)
=========================================

The first version moved the eight chains short of 27 ps on route-9 (five
from the trunk, three from the first copy) and rejected every copy cell::

   clock size: start AO22x2_ASAP7_75t_SL    fails: u_response_combiner/u_accumulator.g_state\[1\].u_state/u_macro/wclk at 245.7 ps slow, below the floor
   clock size: start kept no move

The trunk, with five feeds fewer, drove the chains that stayed on it
earlier, and the accumulator ``g_state[1]`` wclk, already at R in both
chain cells, fell 1.1 ps below the floor. The run was stopped, since the
sizing that followed was that of eco-11. The step then gave a pin that
stays and falls below the floor its flavours again, stepped the start cell
it hangs on (the trunk or the first copy) to a slower flavour, and gave the
pins that stay and lost lead their flavours again; no pin that stays may
fall short of 25 ps where it met it.

Run eco-13 (stopped after its clock session)
============================================

With that change the clock session chose the AO22x2 R copy for all eight
chains and estimated no pin short, the least lead 27.1 ps, core skew
78.3 ps. It routed the copy's nets, the two start nets and the four
resized buffers of the sizing in one detailed route of 19.5 minutes with no
pin lacking access (the three cleared pins). Extracted, the result read::

   clock eco: before core skew 79.5 ps at slow (243.6 to 323.1 ps)
   clock eco: before 8 macro clock pins lead by less than 25 ps, the worst by 8.6 ps (u_response_combiner/u_data_buffer.g_data\[6\].u_data/u_macro/clk); setup 30.2 ps at slow
   clock eco: after  core skew 77.1 ps at slow (246.0 to 323.1 ps)
   clock eco: after  6 macro clock pins lead by less than 25 ps, the worst by 8.6 ps (u_response_combiner/u_data_buffer.g_data\[6\].u_data/u_macro/clk); setup 30.2 ps at slow

The moved pins arrived 18 to 25 ps later than estimated, at both corners.
The copy was placed beside the first (104.6, 85.6 um) and its output net
runs 9.7 um, so the wires were not the cause. ``report_dcalc`` on the
routed copy (AO22x2 R) at FF read an input edge of 45.3 ps and a delay of
38.5 ps, and its output arrived at 81.8 ps at FF and 146.6 ps at SS; the
estimate had given it a 10.4 ps edge, 32.7 ps of delay and an output at
61.0 / 117.0 ps. The run was stopped in its shift session.

Dry run with the copy's inputs as the mux's
===========================================

The step then gave the copy's clock input, before each trial, the wire
delay and the edge of the mux's own clock input at each corner
(``set_assigned_delay -net`` and ``set_assigned_transition``, the edge read
from ``report_dcalc``). On route-9's flavour-tuned database the copy's
output then estimated at 84.2 / 143.7 ps against the routed 81.8 /
146.6 ps of eco-13. A dry run of the clock session (the edit and route
procedures stubbed, outside the repository) read::

   clock size: start AO22x2_ASAP7_75t_SL    least lead 18.9 ps
   clock size: start AO22x2_ASAP7_75t_L     least lead 16.6 ps
   clock size: start AO22x2_ASAP7_75t_R     least lead 7.7 ps
   clock size: start AO22x1_ASAP7_75t_SL    least lead 6.8 ps
   clock size: start AO22x1_ASAP7_75t_L     least lead 0.8 ps
   clock size: start AO22x1_ASAP7_75t_R     least lead -9.7 ps

With the AO22x2 SL copy, the five chains from the trunk gained 7.4 to 9.5
ps (data buffers ``g_data[7]`` 16.3 to 23.7 ps and ``g_data[5]`` 20.5 to
25.5 ps, receive FIFO ``g_macro[0]`` rclk 16.2 to 25.7 ps), while the
three from the first copy lost 0.7 to 3.5 ps (``g_data[6]`` 19.7 to
19.0 ps, far trackers 23.6 and 23.7 to 22.9 and 20.2 ps): a second copy
with eight feeds is no earlier than the first, and only a chain that
leaves the trunk stage behind gains. The trunk chains gain less than the
wrong estimate promised, because the copy, like the mux, sees the slow edge
at the end of the clock input's 93 um wire.

Run eco-14: the trunk's chains alone (trial, not adopted)
=========================================================

Run eco-14 ran in a work tree of its own, on a copy of the build folder,
with the estimate above and only the chains at the trunk moving. The clock
session moved five::

   clock size: start AO22x2_ASAP7_75t_SL    least lead 23.7 ps
   clock size: start AO22x2_ASAP7_75t_L     least lead 25.9 ps
   clock size: start AO22x2_ASAP7_75t_R     least lead 22.7 ps
   clock size: start AO22x1_ASAP7_75t_SL    least lead 22.7 ps
   clock size: start AO22x1_ASAP7_75t_L     least lead 20.4 ps
   clock size: start AO22x1_ASAP7_75t_R     least lead 11.3 ps
   clock size: start at AO22x2_ASAP7_75t_L for 5 chains

(receive FIFO ``g_macro[0]`` rclk 16.2 to 28.3 ps, data buffers
``g_data[7]`` 16.3 to 25.9 ps, ``g_data[5]`` 20.5 to 28.5 ps and
``g_data[2]`` 25.4 to 32.3 ps, accumulator ``g_state[1]`` rclk 25.9 to
31.2 ps, at the estimate). The sizing that follows then left one pin short
at the estimate (``g_data[6]``, 24.5 ps), and one detailed route took the
copy, the start nets and the resized buffers. Extracted and tuned by
flavour once more::

   clock eco: before 0 macro clock pins lead by less than 25 ps, the worst by 25.1 ps (u_response_combiner/u_data_buffer.g_data\[6\].u_data/u_macro/clk); setup 30.1 ps at slow
   clock eco: after  core skew 78.4 ps at slow (245.1 to 323.5 ps)
   clock eco: after  0 macro clock pins lead by less than 25 ps, the worst by 25.1 ps (u_response_combiner/u_data_buffer.g_data\[6\].u_data/u_macro/clk); setup 30.1 ps at slow

The shift session repaired a hold miss of 6.9 ps at FF with 33 cells; its
route stopped once on a scan pin without access point that no earlier ECO
had met (``u_mesh_port/u_rx_dat/buffer[3][312]`` SI), and the second run
routed. The func session needed no repair::

   eco: func  slow  report  setup WNS     30.9 TNS        0.0 hold WNS     14.4 TNS        0.0 ps
   eco: func  fast  report  setup WNS    324.4 TNS        0.0 hold WNS      5.3 TNS        0.0 ps
   eco: shift slow  report  setup WNS    595.4 TNS        0.0 hold WNS     14.4 TNS        0.0 ps
   eco: shift fast  report  setup WNS    743.7 TNS        0.0 hold WNS      5.2 TNS        0.0 ps

The clock tree check (``make clock-tree``) on the trial's final database,
run final-10, passes func in full, and fails shift on two limits::

   clock_tree: PASS func core slow insertion 323.6 ps, skew 78.0 ps over 9660 sinks
   clock_tree: PASS func macro clock lead 25.1 ps at fast (limit at least 25 ps), u_response_combiner/u_data_buffer.g_data\[6\].u_data/u_macro/clk against u_response_combiner/merge_data\[136\]$_DFFE_PP_/CLK
   clock_tree: FAIL shift core slow insertion 353.0 ps, skew 78.0 ps over 9660 sinks
   clock_tree: FAIL shift macro clock lead 24.9 ps at fast (limit at least 25 ps), u_response_combiner/u_data_buffer.g_data\[6\].u_data/u_macro/clk against u_response_combiner/merge_data\[136\]$_DFFE_PP_/CLK

Core insertion in shift went from 341.7 to 353.0 ps, over the 350 ps
limit. The second copy's scan clock input hangs on the core mux's scan
clock net, so ``finish_edits`` routed that net again, and the router took
it from M6 to M4 (um per layer, read from the two final databases):

====================================  =========================  =========================
Net                                   final-9                    eco-14
====================================  =========================  =========================
``clock_port_scan_clk_core_net``      111.8: M6 71.1, M4 25.7,   106.6: M4 94.5, M5 4.1,
                                      M5 14.3                    M3 4.3, M6 2.7
``clock_port_core_clk_net15130``      93.6: M5 52.8, M4 40.2     95.9: M5 52.2, M4 41.0
====================================  =========================  =========================

That net clocks every core register in shift mode, and the M4 route is
11.3 ps slower at SS. ``signoff run`` on the trial's GDS (in its ``make
signoff``) passed::

   SIGNOFF PASS gorlitz_sab: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=8758 wire_length_um=7.0393e+05 power_mw=167.14 period_ns=1.176 setup_slack_ns=0.030925 hold_slack_ns=0.005161 ...

(``lock`` read not applicable in that work tree, where it passes in this
checkout; the reason was not looked into.) The trial is not adopted: it meets the func lead
with 0.1 ps to spare, misses the shift lead by 0.1 ps and breaks the shift
insertion that final-9 meets. Its changes to ``clock_size.tcl`` and
``eco.tcl`` are kept as ``runs/eco-14.patch`` (with its comments as
corrected after the run), not in the flow. What the next trial needs:

- the copy's scan clock input on a buffer of its own at the scan_clk port,
  so that the core mux's scan clock net keeps its wires: on final-9 the
  ``scan_clk`` pin stands at the west edge (0, 84.16 um, M6), its two
  port buffers at (6.3, 84.5) and (6.3, 84.0) um, and the port net runs
  15.9 um. The new buffer's 100 um net to the copy then clocks only the
  moved macros in shift mode, and its layers decide their shift lead;
- more than 0.1 ps for ``g_data[6]``, which stays on the first copy: its
  last 25 um, from the tap at the channel mouth to the lower macro's pin,
  take 19.8 ps at FF and 20.9 ps at SS on final-9, almost all wire.

The views' shift hold without input drivers
===========================================

The view sessions of views-6 (final-9) read shift hold at FF of -2.4 ps,
against +5.4 ps in sign-off (``cts_tenth.rst``). The same session,
repeated on final-9's database and view SPEF with a report of its worst
hold paths (a script outside the repository), reads::

   Startpoint: pass_in_data[167] (input port clocked by scan_clk)
   Endpoint: u_pass_through/west_stage[167]$_DFF_P_
   ...
     12.0    0.0    0.0  164.9 v pass_in_data[167] (in)
             0.8    0.2  165.2 v hold15462/A (HB4xp67_ASAP7_75t_R)
      0.9   15.8   41.6  206.7 v hold15462/Y (HB4xp67_ASAP7_75t_R)
            15.8    0.1  206.8 v input1835/A (BUFx2_ASAP7_75t_L)
      1.6    7.1   13.4  220.2 v input1835/Y (BUFx2_ASAP7_75t_L)
             7.2    0.4  220.5 v u_pass_through/west_stage[167]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                         220.5   data arrival time
   ...
                         223.0   data required time
                          -2.4   slack (VIOLATED)

followed by ``west_stage[347]`` at -2.15 ps: pass-through inputs held in
shift mode, whose minimum input delay is 0 ns at the mean clock arrival of
their port registers. With the port's edge ideal (0 ps slew) the path is a
few ps faster than with the specification's driver, ``BUFx4_ASAP7_75t_L``,
which sign-off applies and under which these paths are met. The views leave
the driver out on purpose, since ``write_timing_model`` would count the
clock port's driver into every arc; the top applies its own drivers to the
view's input pins. A top that drives these inputs with an edge much faster
than a ``BUFx4_ASAP7_75t_L`` through 10 fF has up to 2.4 ps less hold
margin at them in shift mode. ``doc/integration.rst`` says so.
