====================================
Hold per mode and the fourth route
====================================

Sign-off run signoff-2 missed shift hold at FF by 1.2 ps at one endpoint
(``scan_in[6]`` into ``u_mesh_port/u_rx_dat/buffer[3][96]/SI``). The flow's
repair after global route had reported it met, because it times both modes
in one session with the flow SDC.

Which session matches sign-off
==============================

Run grt-11 timed that path on the routed database of final-2 in several
ways (``flow/scripts/grt_hold.tcl`` was written from it):

================================================  =========  ==================================
Session                                           Slack      Reference pin (latency, ps)
================================================  =========  ==================================
shift.sdc, both corners, one read_spef            +1.1       ``buffer[1][264]`` (187.7)
shift.sdc, both corners, read_spef per corner     +0.25      ``buffer[1][264]`` (197.0)
shift.sdc, fast corner only                       -0.30      ``arrival[66]`` (196.5)
fast corner only, SPEF read before the SDC        -1.19      ``in_flit[290]`` (195.6), sign-off's
flow.sdc, both corners, read_spef per corner      -0.97      ``buffer[1][264]`` (195.8)
================================================  =========  ==================================

The data arrival and the capture clock (244.4 ps) are the same in every
session but the first. Only the register that ``at_mean_arrival`` picks as
the reference moves, by up to 1.4 ps, with the corners loaded and with
whether parasitics exist when the SDC is read. With one ``read_spef`` in a
session of two corners, the fast corner's clock arrived 10 ps early.

At global route the same path read -15.2 ps in ``make grt-report``, but
+12.0 ps from the routes stored in ``5_1_grt.odb``. The report read
``route.guide``, which the stage writes before its own repair, so the repair
buffers' nets were missing; ``grt_report.tcl`` now reads the stored routes.
Against the routed design, hold at FF read from 16.7 ps too high to 12 ps
too low at global route, and this path 13.2 ps too high. The repair
therefore keeps 15 ps.

The repair
==========

``grt_hold.tcl`` runs after the global route step: a func session, a shift
session on its result, and a last func session that only reads. Each reads
its sign-off SDC before any parasitics, repairs hold at both corners with
HB cells, legalizes the new cells with the old ones locked, and routes the
new nets incrementally. With every cell free, the legalizer had moved cells
on the combiner's reset fanout, and func setup at SS fell from +2.8 to
-24.2 ps. On the global route of final-2 (run grt-11):

=====================  =========  ========  =========  ========
Session                SS setup   SS hold   FF setup   FF hold
=====================  =========  ========  =========  ========
func before            +2.8       +31.7     +307.2     +10.0
func after             +2.8       +37.5     +307.2     +15.0
shift before           +566.7     +27.7     +720.2     +7.2
shift after            +566.7     +30.1     +720.2     +15.0
=====================  =========  ========  =========  ========

It added 1,562 cells in func and 166 in shift (1,728 HB4 cells, 176.3 um2),
and the missed path read +58.3 ps at FF. A second run gave the same
database byte for byte. Detailed routing was not run on it.

Global route of cts-13
======================

Run grt-12 routed the tree of cts-13 with no overflow after 17 extra
iterations, but the incremental route after its timing repair (334 new
cells) stopped after 20 minutes::

   [WARNING GRT-0704] Try reduce the layer adjustment from 20% to 18%
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The congestion report showed an overflow of 1 in four gcells at x = 5 um,
y = 53 to 85 um, among the pass-through pins on the west edge (horizontal,
capacity 15 to 17, usage one more). The same spot had needed the adjustment
lowered from 25% to 20% in run grt-3. M4 and M6, the horizontal layers of
the west pins, now keep 15% back (run grt-13).

Run grt-13 routed with 11 extra iterations and no overflow, 822,344 um of
wire, and its incremental route after the repair (15 design and 290 timing
cells) passed. The per-mode hold repair then read::

   grt hold: func before  slow  setup WNS      0.6 TNS        0.0 hold WNS     30.8 TNS        0.0 ps
   grt hold: func before  fast  setup WNS    334.7 TNS        0.0 hold WNS      9.8 TNS        0.0 ps
   grt hold: func round 1 1516 new cells, 154.7 um2, 0 moved onto their loads
   grt hold: shift before fast  setup WNS    743.2 TNS        0.0 hold WNS      9.4 TNS        0.0 ps
   grt hold: shift round 1 136 new cells, 13.9 um2, 14 moved onto their loads
   grt hold: func result  slow  setup WNS      0.6 TNS        0.0 hold WNS     37.4 TNS        0.0 ps
   grt hold: func result  fast  setup WNS    318.2 TNS        0.0 hold WNS     15.0 TNS        0.0 ps
   grt hold: done in 403 s

``make hold-buffers`` on its database counts 3,789 hold buffers, 378.2 um2 or
4.23% of the standard-cell area (2.20% in final-2). Most of the func
session's cells sit on scan hops: func mode holds scan_en at 0, but the SI
pins keep their hold checks, and 15 ps of margin buffers every short hop.

===============  =====  ========  ======
Class            Count  um2       Share
===============  =====  ========  ======
macro inputs     130    13.3      0.15%
scan shift       2,018  202.8     2.27%
mesh inputs      463    47.0      0.53%
band hops        830    80.5      0.90%
other            348    34.7      0.39%
===============  =====  ========  ======

The congestion map of grt-13 is ``doc/images/gorlitz_sab_grt_congestion.png``.

Detailed route of grt-13
========================

Run route-4 routed grt-13 on 8 threads. Its first passes came close to
route-3's, but the markers that were left went away slowly:

====  ===============  ===============
Pass  route-3 markers  route-4 markers
====  ===============  ===============
0     20,249           22,070
1     2,469            3,518
2     1,792            2,982
3     111              882
4     13               728
5     13               491
6     0                470
7     --               458
8     --               393
9     --               384
10    --               336
====  ===============  ===============

The run was stopped during pass 11, two hours in, since at about 13% fewer
markers a pass it would have needed well over another hour. It wrote no
routed database, and no GDS or sign-off run was made from the current flow.

The report after pass 5 places 490 of its 491 markers at x = 0 to 10 um and
y = 50 to 80 um, among the pass-through input pins and their registers on
the west edge, mostly M2 shorts and end-of-line spacing, and M4
end-of-line keep-outs::

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5
   Short              117      6     27      1     27      0      2      0
   eolKeepOut          72      0     27      0     57      0     12      0

That is the spot where grt-12 overflowed, and grt-13 let the global router
use more of M4 and M6 there (15% kept back instead of 20%). In both final-2
and grt-13 the west pins between y = 50 and 80 um stand on every track of
M4 (187 pins, 0.048 um apart) and M6 (175 pins, 0.064 um apart), and the
cells beside them hardly changed: 1,516 cells at x < 10 um against 1,545 in
final-2, with 372 HB4 hold cells against 329. The band-hop hold buffers came
to 830 against 780. So the spot was already at its limit in final-2, and
which of the new run's wires tipped it was not found. The candidates for the
next run are the scan_clk pin and its two BUFx24 port buffers, which now
stand inside the pass-through band at y = 84 um (grt-12's first overflow was
at y = 85 um, beside them), the cells that the func session of
``grt_hold.tcl`` adds (1,516, most of them on scan hops, though grt-12
overflowed before that session ran), and the spacing of the pass-through
pins themselves.
