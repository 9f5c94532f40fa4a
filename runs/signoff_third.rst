======================
Third whole sign-off
======================

Run final-3 is the fill, final report and GDS of route-5
(``route_fifth.rst``), after the ECO stage had found nothing to repair.
Run signoff-4 is ``signoff run signoff/gorlitz_sab.toml --record -j 12`` on
it, in both modes (func, shift) at SS, TT and FF, with the bench's workload
for power. It took 33 minutes, with the project's own checks running beside
it. Its checks, in the order they ended:

===========  ======  ==============================================================
Check        Result  Figure or reason
===========  ======  ==============================================================
lock         PASS    the lock's copy is unchanged
placement    PASS    4 of 4 items
size         PASS    2 of 2 items
design       PASS    14 of 14 items
structure    PASS    7 of 7 items; 2 listed latches, 19 listed unread inputs
grid         PASS    7 of 7 items
bench        PASS    18 of 18 items
coverage     PASS    98.1% of lines, 97.0% of branches
crossings    PASS    11 of 11 items; shift mode only shifts chains and was not searched
macros       PASS    19 of 19 items
parasitics   PASS    3 of 3 items; 127.6 pF of wire capacitance
electrical   FAIL    7 of 13 items: slew over 0.32 ns at 75 to 77 pins per mode and corner
slack        FAIL*   36 of 37 items; the 37th was the stale row for the hold miss of signoff-2
corners      PASS    11 of 11 items
equiv        PASS    6 of 6 items, compared with scan_en = 0 and test_mode = 0
lvs          PASS    7 of 7 items
power        PASS    167.6 mW at TT on the workload, 100% of 223,602 pins annotated
routing      PASS    6 of 6 items; 704,985 um of wire
gatesim      PASS    24 of 24 items
ir           PASS    1.49% (10.4 mV) on VDD, 1.37% (9.6 mV) on VSS, at the link FIFO macros
drc          PASS    3 of 3 items; the deck ran on 69 of the die's 345 windows
mutants      PASS    27 of 30 and 18 of 20
rtl          PASS    7 of 7 items
clocks       PASS    16 of 16 items
constrained  PASS    19 of 19 items
exceptions   PASS    3 of 3 items
sdc          PASS    23 of 23 items
goals        PASS    combiner 1,000 responses per 1,000 cycles, latency 6
record       N/A     15 figures written to ``runs/signoff.csv``, not compared
===========  ======  ==============================================================

Its verdict line::

   SIGNOFF FAIL gorlitz_sab (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

A star marks a check that failed only on its stale row in
``signoff/pending``::

   fail pending/*: nothing fails under the pending row gorlitz_sab:slack: remove the row

Timing is met in both modes at every corner; that row is gone. The
electrical miss now has its row.

Slack
=====

Worst path of each mode, corner and check, in ns, from the run's reports
(``runs/worst_paths.rst`` now holds those of signoff-6, within 0.6 ps of
these):

=====  ======  =======  =======
Mode   Corner  Setup    Hold
=====  ======  =======  =======
func   SS      +0.0147  +0.0277
func   TT      +0.2562  +0.0146
func   FF      +0.3234  +0.0020
shift  SS      +0.6059  +0.0267
shift  TT      +0.7018  +0.0146
shift  FF      +0.7534  +0.0020
=====  ======  =======  =======

====================  ============================================  ==============================================================  =======
Check                 Startpoint                                    Endpoint                                                        Slack
====================  ============================================  ==============================================================  =======
func SS setup         ``u_clock_reset.core_rst_q``                  ``u_response_combiner/merge_data[196]``                         +0.0147
func and shift FF     ``u_response_combiner/merge_data[139]``       data buffer macro ``g_data[6]``                                 +0.0020
hold
====================  ============================================  ==============================================================  =======

The worst hold path ends on a combiner data buffer macro, whose clock pin
comes 2.6 ps at most ahead of its driving registers at FF instead of the
25 ps that the plan's review asks for (R12; ``make clock-tree``). The ECO
had read the same +2.0 ps, and +14.7 ps for func setup at SS, before this
run.

Slew
====

All 76 pins over the limit at SS (75 at TT, 77 at FF) are inputs in the
mesh transmit channel (``u_mesh_port/u_tx_dat``). The worst,
``_1408_/A2``, is 0.4136 ns at SS and 0.4458 ns at FF, on a net where one
BUFx10 drives 127 AO22 inputs. At global route the estimate for the same
pin read 0.196 to 0.244 ns (func, both corners, stored routes), under the
0.256 ns that the flow's 20% slew margin aims for, so no repair before
routing touched it. The ECO's ``repair_design`` on the routed database,
with the extracted parasitics, counts 3 such nets but changes nothing (it
warns EST-0027, no estimated parasitics). The row in ``signoff/pending``
holds the figure.

Own checks
==========

``make -k own-checks scan-shift`` on the same database:

==================  ======  ======================================================================
Check               Result  Figure
==================  ======  ======================================================================
reset-x             PASS    0 unknown control samples in 19,419
utilization         PASS    1.597:1, 53.70% starting, 55.89% now
vt-mix              PASS    SLVT 15.71% of 62,699 cells
hold-buffers        PASS    2.39% of standard-cell area (2,140 buffers)
clock-tree          FAIL    core skew 92.5 ps with the macro pins; macro lead 2.6 ps at FF
scan-shift          PASS    16 chains, 723 bits each, no mismatch, on the routed netlist
==================  ======  ======================================================================

Clock insertion and skew per domain at SS, from extracted parasitics:

======  =====  ==========================  ===========================  ======
Domain  Mode   Registers (ps)              Macro clock pins (ps)        Skew
======  =====  ==========================  ===========================  ======
core    func   285.9 to 320.3 (9,632)      227.9 to 282.8 (28)          92.5
core    shift  310.8 to 345.3              252.8 to 307.8               92.5
link    func   250.6 to 258.5 (663)        178.5 to 213.3 (8)           80.0
link    shift  264.8 to 272.7              192.7 to 227.5               80.0
ring    func   158.5 to 161.9 (226)        --                           3.4
ring    shift  184.0 to 187.3              --                           3.4
======  =====  ==========================  ===========================  ======

Core insertion now meets 350 ps in both modes (349.7 and 370.9 ps in
final-2). Among registers the core spreads by 34.4 ps; the skew figure is
set by the macro clock pins, which hang on their own early trunk. The
core macro clock pins arrive 3.1 to 58.0 ps before the earliest register,
and the skew over all core sinks runs from the earliest macro to the latest
register. The lead that R12 asks for is measured against each macro's own
driving registers; the worst is 2.6 ps, at the data buffer macro
``g_data[4]`` against ``merge_data[61]``.

Final-4
=======

Run final-4 is the GDS after the slew ECO (run eco-3, ``route_fifth.rst``),
which split the one net over the limit behind 4 BUFx4 cells and routed the
design again with no marker.

Run signoff-5, the whole run on final-4 with ``--record``, was stopped after
17 of its checks had ended (lock, placement, size, structure, grid, design,
bench, crossings, coverage, parasitics, slack, corners, equiv, macros,
gatesim and lvs passed; electrical failed only on its now stale row). It
wrote no figures. Its row in ``signoff/pending`` was removed, and run
signoff-6 started again from the beginning, with ``--record``.

Run signoff-6 is ``signoff run signoff/gorlitz_sab.toml --record -j 12`` on
final-4. It took 38 minutes, and every check passed::

   SIGNOFF PASS gorlitz_sab: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +15.0 ps (func, SS), hold +2.1 ps (FF, both modes),
every slew item met, IR drop 1.49% on VDD and 1.37% on VSS, 167.6 mW on the
workload, 705,000 um of wire, coverage 98.1% of lines and 97.0% of
branches, mutants 27 of 30 and 18 of 20. The recorded figures are in
``runs/signoff.csv``, and the worst path of each mode, corner and check in
``runs/worst_paths.rst`` (``make worst-paths SIGNOFF_RUN=signoff-6``).

The project's own checks on final-4 (``make -k own-checks scan-shift``)
read as on final-3, within 0.3 ps: reset-x, utilization (55.89% now),
vt-mix (15.71% of 62,703 cells), hold-buffers (2.39%) and scan-shift pass;
clock-tree fails with core skew 92.3 ps with the macro pins (34.1 ps among
registers) and a macro lead of 2.8 ps at FF. Core insertion is 320.1 ps in
func and 345.1 ps in shift at SS.
