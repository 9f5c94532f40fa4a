===========================================================
Fifth route: fewer hold cells at the west edge, and the ECO
===========================================================

Detailed route run route-4 (``route_fourth.rst``) stopped with 336 markers
among the west pass-through pins. This record finds where its extra
demand came from, removes it, routes again and puts the hold ECO in the
chain to the GDS.

Where route-4's markers came from
=================================

The marker report after pass 10 of route-4 (``5_route_drc.rpt-10.rpt``)
puts the markers at x = 7 to 10 um, y = 50 to 66 um and y = 75 to 77 um:
115 shorts, 129 M4 end-of-line keep-outs, 28 end-of-line spacings and 37
metal spacings, most on M2 to M4 beside the M5 supply strap at x = 8 um,
whose vias drop to the rails in every row. The nets are pass-through inputs
and repair nets.

Cells and signal pins counted by centre on the global route databases of
final-2 (routed clean in route-3) and grt-13 (route-4), with a throwaway
OpenROAD script:

=======================  ===========================  ===========================
Box (um)                 final-2: cells, HB, pins, %  grt-13: cells, HB, pins, %
=======================  ===========================  ===========================
x 2-7, y 50-66           269, 64, 922, 99%            269, 60, 922, 99%
x 7-10, y 50-66          517, 105, 1030, 86%          502, 115, 1000, 86%
x 10-14, y 50-66         313, 0, 889, 55%             391, 64, 1075, 68%
x 7-10, y 66-82          527, 120, 1074, 90%          522, 140, 1041, 87%
=======================  ===========================  ===========================

The first-stage registers fill x = 2 to 7 um, and the cells beside them are
packed in both runs. The difference is x = 10 to 14 um, where grt-13 has 64
HB cells and 186 more pins, so the routes out of the full strip at x = 7 to
10 um cross a fuller one. The 64 HB cells there drive the scan inputs (29)
and data inputs (25) of the west-stage registers. They came from the
per-mode hold repair after global route (``grt_hold.tcl``) with 15 ps to
spare: 1,516 func cells in grt-13. The scan_clk port and its two buffers at
y = 84 um, the other candidate, lie outside both marker groups.

Global route runs
=================

grt-14
   ``grt_hold.tcl`` with 10 ps in func and 15 ps in shift, and M4 and M6
   back at 20%. Global route passed with 11 extra iterations, but the
   incremental route after the stage's own repair (334 cells) failed::

      [WARNING GRT-0704] Try reduce the layer adjustment from 20% to 18%
      [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

   So 15% stays on M4 and M6 (``pre_global_route.tcl``).

grt-14a
   The same margins at 15%, run beside grt-14 in a separate work tree. With
   10 ps, the func session added 1 cell, but the shift session then added
   1,648 (168.2 um2), nearly all that func had added before: the short scan
   hops are timed in both modes, and whichever session runs with 15 ps
   buffers them. Not routed.

grt-15
   10 ps in both modes, the margin of the repairs after the tree and after
   global route, with which final-2 met func hold and missed shift hold at
   one endpoint by 1.2 ps. The misses that are left are for the ECO after
   detailed route. Global route as in grt-13 (11 extra iterations, 822,344
   um, no overflow; its own repair added 15 design and 290 timing cells),
   then::

      grt hold: func before  fast  setup WNS    334.7 TNS        0.0 hold WNS      9.8 TNS        0.0 ps
      grt hold: func 1 new cells, 0.1 um2
      grt hold: shift before fast  setup WNS    743.2 TNS        0.0 hold WNS      9.4 TNS        0.0 ps
      grt hold: shift 2 new cells, 0.2 um2
      grt hold: func result  slow  setup WNS      0.6 TNS        0.0 hold WNS     30.8 TNS        0.0 ps
      grt hold: func result  fast  setup WNS    326.9 TNS        0.0 hold WNS     10.0 TNS        0.0 ps

   At x = 10 to 14 um, y = 50 to 66 um it has 330 cells, 3 of them HB, 953
   pins and 59% of the area, near final-2's figures.

The ECO trial (eco-2)
=====================

``eco.tcl`` was rewritten to time each mode as a sign-off timing session
loads it: one corner's libraries, the database, the SPEF, then the mode's
SDC (``route_fourth.rst`` showed that only this order gives sign-off's
figure). Its extraction sets the via resistances of the platform's
``setRC.tcl`` on the technology first. Run eco-2 tried it on the router's
result of final-2 (on 4, then 7 threads)::

   eco: func  slow  report  setup WNS      3.4 TNS        0.0 hold WNS     27.4 TNS        0.0 ps
   eco: shift fast  before  setup WNS    733.8 TNS        0.0 hold WNS     -1.2 TNS       -1.2 ps
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   eco: shift added 2 cells

Both figures are sign-off's (func setup +3.4 ps at SS, shift hold -1.2 ps at
FF, run signoff-2), and repair_timing placed 2 HB cells (+6.4 ps in its own
estimate). The detailed route then stopped twice, each time about ten
minutes in, on a pin that the ECO had not touched::

   [ERROR DRT-1231] Pin u_near_tracker/entry_open\[238\]$_SDFFE_PP0P_/SI does not have access point
   [ERROR DRT-1231] Pin u_snoop_fanout/u_far_tracker/entry_waiting\[36\]$_SDFFE_PP0P_/SE does not have access point

The first came with only the split nets cleared (in the script's first
form, which found no wire left on the nets of the two new cells; the cause
was not looked into). The script now also clears the nets of every cell
within 3 um of a new cell (608 nets here); the second error came with that.
The driver now runs the repair session again, up to three times, with the
wires of each pin named in DRT-1231 cleared too. Its second attempt (609
nets) was stopped during the router's first pass, to give the memory to
route-5: one ECO route takes about 20 GB, and the router of route-4 peaked at
24.7 GB, on 47 GB. The ECO's routed result has therefore not been seen. The
ECO now runs in ``make final`` after the route, and leaves a mode whose hold
is met alone.

Detailed route of grt-15
========================

Run route-5 routed grt-15 on 8 threads in 106 minutes (peak 24.8 GB) and
ended with no marker, 704,985 um of wire and 688,205 vias; antenna repair
found no violation:

====  ===============  ===============  ===============
Pass  route-3 markers  route-4 markers  route-5 markers
====  ===============  ===============  ===============
0     20,249           22,070           20,080
1     2,469            3,518            2,648
2     1,792            2,982            1,888
3     111              882              192
4     13               728              96
5     13               491              2
6     0                470              0
====  ===============  ===============  ===============

The ECO (``make eco``, now part of ``make final``) then read the routed
design in each mode as sign-off does, found hold met in both, and passed
the router's result through unchanged::

   eco: func  slow  report  setup WNS     14.7 TNS        0.0 hold WNS     27.7 TNS        0.0 ps
   eco: shift fast  before  setup WNS    753.4 TNS        0.0 hold WNS      2.0 TNS        0.0 ps
   eco: shift hold at fast is met, no repair
   eco: func  fast  before  setup WNS    323.4 TNS        0.0 hold WNS      2.0 TNS        0.0 ps
   eco: func hold at fast is met, no repair

Against grt-15's +10.0 ps at FF in both modes, hold came out 8 ps lower once
routed and extracted, inside the range that the calibration on final-2 had
found. Func setup at SS rose from +0.6 ps at global route to +14.7 ps.

The slew ECO (eco-3)
====================

Sign-off run signoff-4 (``signoff_third.rst``) found 76 pins over the
0.32 ns slew limit on one mesh transmit net. The ECO's repair session now
runs ``repair_design`` with the flow's slew margin, which on final-3 counts
3 nets and changes nothing, and then splits each net that still drives a
pin over the limit into groups of at most 32 loads, each behind a BUFx4 at
its centre. Run eco-3 is ``make final`` with it, on route-5's result::

   eco: shift split the 127 loads of u_mesh_port/u_tx_dat/net11747 into 4 groups
   eco: shift added 4 cells
   eco: shift cleared the wires of 856 nets, 0 of them named

Its detailed route passed over the whole design again on 8 threads: 627,
52, 34 and 0 markers in four passes, 41 minutes, peak 25.7 GB. No pin
lacked an access point this time. The clearing takes every net of the
cells near a new buffer, so it can take a register's clock net too (not
counted here); clock nets should be left out of it.

Read again in each mode at each corner, with the same sessions, the ECO's
result has no pin over the slew limit (76 before, ``report_check_types
-max_slew``), and its timing moved by at most 0.6 ps::

   eco: func  slow  report  setup WNS     15.0 TNS        0.0 hold WNS     27.9 TNS        0.0 ps
   eco: func  fast  report  setup WNS    323.0 TNS        0.0 hold WNS      2.1 TNS        0.0 ps
   eco: shift slow  report  setup WNS    605.4 TNS        0.0 hold WNS     26.1 TNS        0.0 ps
   eco: shift fast  report  setup WNS    753.2 TNS        0.0 hold WNS      2.1 TNS        0.0 ps
   eco: func setup WNS at the slow corner 14.7 ps before, 15.0 ps after
   eco: wrote 5_4_eco.odb in 3528 s

Run final-4 is the fill, final report and GDS of eco-3's result. A partial
sign-off run on it, ``signoff run --only electrical,slack --out
build/signoff/only5``, read::

   FAIL  electrical   13 of 14 items passed, 497 s
           fail pending/*: nothing fails under the pending row gorlitz_sab:electrical: remove the row
   PASS  slack        36 of 36 items passed, 500 s
   figures: period_ns=1.176 setup_slack_ns=0.014997 hold_slack_ns=0.002125

So every slew item passes on final-4, and the electrical row is gone from
``signoff/pending``. The whole run is in ``signoff_third.rst``.
