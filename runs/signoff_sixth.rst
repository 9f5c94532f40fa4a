==========================================================
Sixth sign-off record: hold to 10 ps and a clean rebuild
==========================================================

Final-12 passed sign-off with a worst hold slack of +5.1 ps at FF in shift
mode (signoff-14). The sign-off command's notes on closing (ASAP7 at
20,000 cells and more) report that flat timing of a top read hold inside a
block 4 to 6 ps worse than the block alone, and advise leaving that margin
in the block. Four of these blocks sit in each die's top, so a trial had
the ECO repair hold at the fast corner to 10 ps, the margin that the hold
repair at global route already uses, in every mode that has less. This record
covers the count that led to the change, a trial on eco-16's result
(eco-17), and ``make signoff`` of the changed scripts from an empty build
folder on a fresh clone (route-10 to signoff-16). The rebuild repeated
route-9 and eco-16 line for line up to the change. The change itself did
not hold its margin through the reroutes, cost 11.9 ps of setup and took
core clock skew to 81.4 ps, over its limit of 80 ps, so it was not
adopted, and final-12 stays the signed-off database. The change is
kept as ``runs/eco-18.patch``.

Endpoints under 10 ps on final-12
=================================

A timing session of each mode at FF on final-12, with sign-off's FF
parasitics, counted the hold endpoints under each bound:

==============  =====  =====  =====  ======
Mode            < 6    < 8    < 10   < 15
==============  =====  =====  =====  ======
func            4      41     155    1,732
shift           6      48     180    1,867
==============  =====  =====  =====  ======

Most are scan inputs (``SI``) of registers whose chain neighbour sits
close by. In shift mode the worst were the transmit FIFO's read pointer
synchronizers (``u_tx_fifo.g_pointer_sync[3].u_read_to_write.stage1``,
5.1 ps) and the pass-through input register ``west_stage[167]`` (7.0 ps),
whose input edge from the port is the one that the views' own session
reads at -3.2 ps without the port's driver. A repair of each mode to 10 ps
in that session, without routing, added 180 buffers in shift and 155 in
func.

The change
==========

In the trial's ECO repair session (``flow/scripts/eco.tcl``) a mode is
repaired for hold, with the HB delay cells, to 10 ps wherever its worst
hold slack at FF is below 10 ps. The flow repairs a mode only where it
misses hold, to 5 ps. Nothing else changed.

Trial on eco-16 (eco-17)
========================

The shift session alone was run on eco-16's result (final-12 before fill)
in a scratch folder, followed by the report sessions::

   eco: shift fast  before  setup WNS    751.6 TNS        0.0 hold WNS      5.1 TNS        0.0 ps
   eco: shift added 180 cells
   eco: shift cleared the wires of 22643 nets, 4 of them named; 3907 clock pins of neighbours kept their nets
   eco: func  slow  report  setup WNS     28.2 TNS        0.0 hold WNS     21.8 TNS        0.0 ps
   eco: func  fast  report  setup WNS    324.1 TNS        0.0 hold WNS      8.5 TNS        0.0 ps
   eco: shift slow  report  setup WNS    603.6 TNS        0.0 hold WNS     21.8 TNS        0.0 ps
   eco: shift fast  report  setup WNS    751.7 TNS        0.0 hold WNS      8.5 TNS        0.0 ps

The new buffers have neighbours within 3 um all over the core, so the
router cleared about 22,600 nets against 3,453 in eco-16, and took about
40 minutes against 16. Rerouting left 13 func and 17 shift endpoints
between 8.5 and 10 ps, which the func session of the full ECO repairs
again. Setup at SS fell by 1.6 ps. The first attempt of this trial passed
the cleared pins' names without their escapes, so they were not found, and
its route stopped on one of them (DRT-1231); the second passed them as the
ECO does.

The clean rebuild (route-10, eco-18, final-13)
==============================================

The scripts of commit ``0a64a61`` with ``runs/eco-18.patch`` applied were
built with ``make signoff`` at 8 threads from an empty build folder on a
fresh clone. The first detailed route ran beside the trial's route, and
the machine's 47 GB held only one of them: it was killed after 22 minutes
(signal 9, 24.7 GB). ``make signoff`` was started again once the trial's
route had ended, and took up the stages already stamped.

==========================================  ==========
Stage                                       Time
==========================================  ==========
synthesis                                   1.7 min
floorplan and placement                     5.8 min
scan shift simulation of the placed design  1.5 min
tree step and its repair                    9.0 min
global route, repair and hold repair        10.6 min
detailed route (route-10)                   38.8 min
ECO (eco-18)                                124.0 min
==========================================  ==========

The rebuild repeats the build of final-12 up to the change:

- The tree step's repair and the hold repair at global route print the
  lines of route-9's build, for example::

     grt hold: func after   slow  setup WNS      6.6 TNS        0.0 hold WNS     30.2 TNS        0.0 ps
     grt hold: shift after  fast  setup WNS    753.9 TNS        0.0 hold WNS     10.0 TNS        0.0 ps

- The detailed route took 20,221, 2,883, 1,868, 230, 102, 23, 15, 7, 6, 6
  and 0 markers in its passes, as route-9 did.
- The ECO's first 387 lines, from the extraction of the routed database
  through the legs and clock sessions to the shift session's first report,
  equal eco-16's (``diff`` of the two logs' ``eco:`` and ``clock`` lines).

From there the new repair ran::

   eco: shift fast  before  setup WNS    751.6 TNS        0.0 hold WNS     -0.4 TNS       -0.4 ps
   [INFO RSZ-0046] Found 196 endpoints with hold violations.
   eco: shift cleared the wires of 24595 nets, 4 of them named; 4302 clock pins of neighbours kept their nets
   eco: func  fast  before  setup WNS    283.7 TNS        0.0 hold WNS      4.7 TNS        0.0 ps
   [INFO RSZ-0046] Found 16 endpoints with hold violations.
   eco: func cleared the wires of 3749 nets, 4 of them named; 565 clock pins of neighbours kept their nets
   eco: func  slow  report  setup WNS     17.9 TNS        0.0 hold WNS     21.8 TNS        0.0 ps
   eco: func  fast  report  setup WNS    284.6 TNS        0.0 hold WNS      9.8 TNS        0.0 ps
   eco: shift slow  report  setup WNS    602.6 TNS        0.0 hold WNS     21.8 TNS        0.0 ps
   eco: shift fast  report  setup WNS    751.3 TNS        0.0 hold WNS      5.5 TNS        0.0 ps
   eco: func setup WNS at the slow corner 24.2 ps before, 17.9 ps after

Both routes ended with no marker (20,473 to 0 in nine passes, 4,957 to 0
in thirteen).

Diagnosis
=========

Each repair holds only until the next route. The shift session repaired
shift to 10 ps, and its route of 24,595 nets left func at 4.7 ps. The
func session repaired func to 10 ps, and its route of 3,749 nets left
shift at 5.5 ps. Hold paths of a few picoseconds, most of them a register's
output into its chain neighbour's scan input, move by that much when
their wires and their neighbours' wires are routed again.

The setup loss comes from the reroute as well. The worst func path at SS
is the one of final-12, the core reset register into the far tracker's
``entry_in_use[16]``, with no new cell on it. Its launch clock arrives
4.3 ps later (326.6 against 322.3 ps) and its data 6.8 ps later, most of
it in the reset buffers ``place12346`` and ``place12347`` (121.8 and 94.6
ps against 115.4 and 92.8), whose nets were routed again beside new hold
buffers.

================================  ============  =============
Figure                            final-12      final-13
================================  ============  =============
func setup WNS at SS (ps)         +29.8         +17.9
func hold WNS at FF (ps)          +5.5          +9.8
shift hold WNS at FF (ps)         +5.1          +5.5
hold buffers added by the ECO     14            212
nets routed in the repair         3,453         28,344
ECO time (min)                    69.3          124.0
================================  ============  =============

The trial gained 0.4 ps of worst hold for 11.9 ps of setup, and core skew
went over its limit (below), so it was not adopted. A repair that keeps
its margin would have to repair both modes before one route, or route
only the nets of the new cells. Neither has worked in this flow: a second
``read_sdc`` in one session crashes OpenSTA, and the router stopped on a
pin without access when only the new cells' nets were cleared
(``route_fifth.rst``). A larger repair margin, which the reroutes would
then erode, was not tried. The block's worst hold stays +5.1 ps at FF,
within the 4 to 6 ps that a flat top can lose, and ``doc/integration.rst``
asks the top to time the block flat.

Sign-off of final-13 (signoff-16)
=================================

Fill, the final report and the GDS took about 6 minutes (final-13). The
sign-off run on it passes, with lock not applicable in a clone without the
locked limits beside it::

   SIGNOFF PASS gorlitz_sab: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=8777.1 wire_length_um=7.0423e+05 power_mw=167.2 period_ns=1.176 setup_slack_ns=0.017942 hold_slack_ns=0.005527 ...

Its ``record`` check passed all 17 items against ``runs/signoff.csv``
(final-12's figures), since setup moved by 11.9 ps, within the 2% of the
period (23.5 ps) that the check allows.

The project's own checks on final-13 pass, except the clock tree check.
The latest core register now arrives at 329.8 ps at SS in func mode
against 326.9 ps on final-12, so core skew with the macro clock pins is
81.4 ps against the limit of 80 ps (347.5 ps of insertion in shift). The
clock nets kept their wires, so the change most likely comes from the
rerouted wires beside them, whose coupling the extraction counts. That
was not traced. Link and ring meet their limits, and the macro clock
lead is 26.3 ps at FF (26.4 on final-12).

=====================================  ==================  ==================
Own check                              final-12            final-13
=====================================  ==================  ==================
four-state reset simulation            0 unknown           0 unknown
outline and utilization                1.5973:1, 55.84%    1.5973:1, 55.90%
SLVT share                             15.54%              15.50%
hold-buffer area                       2.26%, 2,020        2.48%, 2,218
clock tree, core skew at SS            78.5 ps, pass       81.4 ps, fail
scan shift simulation, routed netlist  pass                pass
=====================================  ==================  ==================

``make signoff`` therefore ended with an error (199.6 minutes after the
restart). Its views of final-13 (views-8) pass their check, and their own
sessions without input drivers read shift hold at FF of -4.6 ps with an
ideal input edge, against -3.2 ps on final-12. They are not the hand-off,
which stays final-12's (views-7).
