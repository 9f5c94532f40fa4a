====================================================================
Ninth clock tree record: a copy of the core clock mux for far chains
====================================================================

On final-6 and its rebuild final-7 the macro lead of the clock tree check
failed with 11 macro clock pins short of 25 ps at FF, the worst by 7.7 ps
(``cts_eighth.rst``, ``signoff_fifth.rst``). Every core chain started at
the trunk buffer beside the core clock mux. This record reports where that
start point loses its time, a what-if with a copy of the mux, the tree
runs cts-20 and cts-21, and global route grt-18. The flow from cts-21 on
is the new baseline.

Where the start point loses its time
====================================

This session's checkout came with an empty build folder, so the flow was
rebuilt from synthesis on 8 threads. Its tree step repeated route-8's
(core taps start at 95.2 ps at FF, latest core register at 326.5 ps at SS,
15 core macro clock pins short at the tree step, the worst by 3.4 ps). On
its tree step database with placement estimates, a short script (kept
outside the repository) read the core clock at the mux and the trunk, in
ps:

=======================================  =======  =======
Point                                    FF       SS
=======================================  =======  =======
core mux input ``A1`` (port wire end)    47.7     71.4
core mux output                          71.3     111.1
core trunk output (the chains' start)    95.2     149.2
=======================================  =======  =======

The SLVT ``AO22x2`` mux drives the tree's root buffer and the trunk, and
the trunk stage adds 24 ps at FF before any feed. A chain from a light
driver at the mux's inputs would skip both. Run cts-16 hung feeds on the
mux output itself and made every core register later
(``cts_sixth.rst``); a copy of the mux with the same four inputs keeps the
feeds off the tree's own mux.

What-if: a copy of the mux on the tree step database
====================================================

The same script placed a copy of the core mux (``AO22x2``, SLVT) beside it,
connected its inputs to the mux's nets, moved chosen feed buffers from the
trunk to its output and measured again with placement estimates:

==================================  ===========  ===========  ==============
Feeds on the copy                   Copy output  Core pins    Worst core
                                    at FF        under 25 ps  lead
==================================  ===========  ===========  ==============
none (baseline tree step)           --           15           3.2
4 (leads under 12 ps)               72.9         8            17.9
8 (leads under 20 ps)               79.6         4            21.2
all 28                              110.3        28           -17.0
==================================  ===========  ===========  ==============

Each feed loads the copy by about 1.5 fF, so the copy gains only while it
drives a few. The copy's inputs load the far end of the 92 um port wire:
the mux input arrives 1.4 to 2.2 ps later at FF wherever the copy stands,
and the core registers arrive 2.4 ps later at SS (303.3 to 328.8 ps
against 300.9 to 326.4 ps). Shift insertion, 5 ps under its limit on final-7,
loses about 2 ps of that margin.

Run cts-20: the copy as a second start point for every chain (stopped)
======================================================================

``post_cts.tcl`` gave the core domain two start points, the trunk and the
copy, and let the choice rounds pick either for every chain. The choice
estimates each chain alone, so most chains took the copy, which then
started later than the trunk::

   clock plan: core taps start at clock_trunk_core_net: 94.2 ps fast, 146.1 ps slow, latest register 329.2 ps slow
   clock plan: core taps start at clock_early_core_net: 96.1 ps fast, 151.9 ps slow, latest register 329.2 ps slow

19 of the 28 core macro clock pins were short at the tree step, the worst
by -11.2 ps. The run was stopped in global route.

Run cts-21: the eight chains most short of lead on the copy
===========================================================

The choice rounds now run three times from the trunk alone, as before.
Then the chains still short of the 30 ps lead target, the worst first and
at most eight, move to the copy, and three more rounds follow, in which
those eight choose their flavour and delay cells from the copy. The run
moved the rclk of receive FIFO ``g_macro[2]``, the near tracker,
accumulator ``g_state[1]`` wclk, data buffers ``g_data[0]``, ``g_data[4]``
and ``g_data[6]`` and both far trackers::

   clock plan: core taps start at clock_trunk_core_net: 96.1 ps fast, 149.3 ps slow, latest register 329.4 ps slow
   clock plan: core taps start at clock_early_core_net: 78.9 ps fast, 121.5 ps slow, latest register 329.4 ps slow

At the tree step 10 core pins were short, the worst by 10.3 ps (15 and
3.4 ps in the baseline). After the tree repair setup stood at +20.5 ps at
SS, as in the baseline, and hold at +9.3 ps at FF against +9.7 ps.

Run grt-18: global route of cts-21
==================================

Global route kept no overflow, with 820,761 um of wire against 822,344 um.
Leads from the same script with ``estimate_parasitics -global_routing``,
in ps at FF (arrival at SS in brackets), against the baseline at the same
stage:

==========================================  ===========  ==============
Figure                                      baseline     grt-18
==========================================  ===========  ==============
setup WNS after global route repair (SS)    +0.6         +6.6
hold WNS after global route repair (FF)     +10.0        +10.0
``g_data[4]`` lead                          22.3         40.3 (234.2)
``g_data[6]`` lead                          14.9         34.8 (238.6)
far tracker ``g_macro[0]`` lead             24.0         44.7 (228.5)
far tracker ``g_macro[1]`` lead             17.6         37.2 (234.3)
near tracker lead                           15.7         32.5 (273.9)
``g_data[2]`` lead                          22.9         9.5 (292.7)
latest core register (SS)                   334.0        336.1
macro clock pins under 25 ps                11 of 36     3 of 36
==========================================  ===========  ==============

The far pins now lead by 35 to 45 ps but arrive under the skew floor at SS
(336.1 less 80 ps), which the clock tuning of the ECO corrects with slower
flavours on their chains at the cost of part of that lead. ``g_data[2]``
took an RVT chain on the trunk and stands 37 ps above the floor, so the
tuning can make it faster. The detailed route of the baseline rebuild was
stopped after 30 minutes, and the flow went on from grt-18.

Run grt-19: twelve chains on the copy (trial, not adopted)
==========================================================

With up to twelve chains on the copy (``0 11`` in place of ``0 7`` in the
choice of ``post_cts.tcl``, a separate work tree with six threads), the
tree step moved four more: receive FIFO ``g_macro[3]`` rclk, accumulator
``g_state[0]`` wclk and ``u_alloc`` rclk, and data buffer ``g_data[7]``.
At global route, with the same estimate, 5 macro clock pins led by less
than 25 ps (worst 9.3 ps, accumulator ``g_state[1]`` rclk on an RVT chain)
against 3 for grt-18, and the far trackers fell from 44.7 and 37.2 ps to
23.1 and 28.4 ps. The copy's added load costs the eight worst chains more
than the four new ones gain, so eight stays.

Runs route-9 and eco-9: the detailed route and the ECO of grt-18
=================================================================

The detailed route on 8 threads took 38 minutes with a peak of 24.8 GB
and left no marker after eleven passes (20,221, 2,883, 1,868, 230, 102,
23, 15, 7, 6, 6 and 0 violations), with 703,911 um of wire.

The clock tuning of the ECO read the routed chains with their extracted
parasitics. Its first and last lines::

   clock eco: before core skew 91.6 ps at slow (233.7 to 325.3 ps)
   clock eco: before 18 macro clock pins lead by less than 25 ps, the worst by 7.7 ps (u_response_combiner/u_data_buffer.g_data\[2\].u_data/u_macro/clk); setup 24.2 ps at slow
   clock eco: after  core skew 78.3 ps at slow (247.0 to 325.3 ps)
   clock eco: after  8 macro clock pins lead by less than 25 ps, the worst by 16.2 ps (u_link_interface/u_rx_fifo.g_macro\[0\].u_regfile/u_macro/rclk); setup 29.9 ps at slow

It changed 122 cells. ``g_data[2]`` went back to SLVT and leads by 25.4
ps. The far pins on the copy came out slower under the extraction than at
global route, and the floor steps took part of their lead back: far
trackers 23.6 and 23.7 ps, ``g_data[6]`` 19.7 ps, ``g_data[4]`` 27.0 ps.
Three short pins hang on the trunk: receive FIFO ``g_macro[0]`` rclk
(16.2 ps), ``g_data[7]`` (16.3 ps) and ``g_data[5]`` (20.5 ps), which the
tree step had estimated at 25.2, 20.3 and 25.1 ps and so did not move.

The shift session split the mesh transmit net as before, and its detailed
route stopped three times on a scan pin beside the new buffers with no
access point (``DRT-1231``, ``free_group_member[6][2]`` SE, then
``rx_granted[6]`` SE, then ``merge_data[37]`` SI). The ECO ran the session
at most three times, so eco-9 first failed after the third. With up to
six runs (``eco.tcl``), the fourth, with the wires of all three pins
cleared, routed with 1,126, 85, 44, 1, 1 and 0 violations. The ECO then
took 80 minutes::

   eco: func  slow  report  setup WNS     30.1 TNS        0.0 hold WNS     14.3 TNS        0.0 ps
   eco: func  fast  report  setup WNS    325.1 TNS        0.0 hold WNS      2.9 TNS        0.0 ps
   eco: shift slow  report  setup WNS    605.3 TNS        0.0 hold WNS     14.3 TNS        0.0 ps
   eco: shift fast  report  setup WNS    753.6 TNS        0.0 hold WNS      2.9 TNS        0.0 ps

Final-8 and sign-off
====================

Fill, the final report and the GDS followed (final-8), then ``signoff
run`` (signoff-10), the project's own checks and the views (views-5), all
in the one ``make signoff``::

   SIGNOFF PASS gorlitz_sab: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_combiner_rsp_per_kcycle=1000 bench_combiner_latency_cycles=6 synth_cells=56962 die_area_um2=32216 core_area_um2=30644 cell_area_um2=8758.7 wire_length_um=7.039e+05 power_mw=167.26 period_ns=1.176 setup_slack_ns=0.030088 hold_slack_ns=0.002851 timed_endpoints=48220 exceptions=37 excepted_endpoints=436 max_delays_ns=12.176

The check ``record`` passed against signoff-8's figures, and run signoff-11
(``signoff run --record``) wrote this run's figures to
``runs/signoff.csv``. The worst paths are in ``worst_paths.rst``.

===========================================  ===========  ===========
Figure                                       final-7      final-8
===========================================  ===========  ===========
setup WNS, func, SS                          +20.5 ps     +30.1 ps
hold WNS, FF                                 +3.0 ps      +2.9 ps
core insertion at SS, func and shift         320.0, 345.0 325.1, 341.7
core skew with the macro pins at SS          77.5 ps      78.1 ps
link skew at SS                              76.9 ps      76.7 ps
macro clock pins under 25 ps at FF           11 (10, 1)   8 (7, 1)
worst macro clock lead at FF                 7.7 ps       16.0 ps
hold buffers                                 2.39%        2.24%
SLVT share                                   15.38%       15.55%
cells after routing                          62,703       62,572
wire                                         704,999 um   703,911 um
workload power                               167.06 mW    167.26 mW
===========================================  ===========  ===========

The own checks pass except the clock tree's macro lead. The four-state
reset simulation reads 0 unknown control samples in 19,419, the outline
1.5973:1 at 53.70% starting and 55.84% final utilization, and the scan
shift simulation of the routed netlist passes. The short pins, in ps at FF
from ``make macro-leads``:

==========================================  ======  =======  ======
Macro clock pin                             Pin     Driver   Lead
==========================================  ======  =======  ======
receive FIFO ``g_macro[0]`` rclk            177.6   193.6    16.0
data buffer ``g_data[7]``                   172.5   188.8    16.3
data buffer ``g_data[6]``                   169.0   188.7    19.8
data buffer ``g_data[5]``                   168.0   188.5    20.5
transmit FIFO ``g_macro[3]`` rclk (link)    128.6   150.4    21.8
transmit FIFO ``g_macro[3]`` wclk           166.9   190.4    23.5
far tracker ``g_macro[1]``                  164.3   187.9    23.6
far tracker ``g_macro[0]``                  165.1   188.9    23.7
==========================================  ======  =======  ======

Three of them hang on the trunk: the tree step's placement estimates put
them near 25 ps, so they were not among the eight moved. The far trackers
and ``g_data[6]`` are on the copy and arrive at 247.7 to 251.8 ps at SS,
just above the clock tuning's floor of 246.6 ps (325.1 ps less 80 ps, with
1.5 ps of margin). The tuning took their feed or tap buffer from SLVT to
LVT to get there, and the faster flavour would put them under it. A next
run could choose the chains for the copy by their lead at global route
instead of at the tree step. That was not tried here.
