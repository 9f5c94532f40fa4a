=======================
Second whole sign-off
=======================

Run signoff-2 is ``signoff run signoff/gorlitz_sab.toml --record -j 12`` on
the database and GDS of run final-2, in both modes (func, shift) at SS, TT
and FF, with the bench's workload for power. Its checks, in the order they
ended:

===========  =========  ==========================================================
Check        Result     Figure or reason
===========  =========  ==========================================================
lock         PASS       the lock's copy is unchanged
placement    PASS       4 of 4 items
design       PASS       14 of 14 items
size         PASS       2 of 2 items
structure    PASS       7 of 7 items; 2 listed latches, 19 listed unread inputs
grid         PASS       7 of 7 items
bench        PASS       18 of 18 items
coverage     PASS       3 of 3 items
crossings    PASS       11 of 11 items; shift mode only shifts chains and was not searched
parasitics   PASS       3 of 3 items
electrical   PASS*      13 of 14 items; the 14th was the stale open row
slack        FAIL       35 of 36 items: hold/shift/FF -1.2 ps at one endpoint
corners      PASS       11 of 11 items
macros       PASS       19 of 19 items
equiv        PASS       6 of 6 items, compared with scan_en = 0 and test_mode = 0
gatesim      PASS       24 of 24 items
lvs          PASS       7 of 7 items
power        PASS       5 of 5 items
ir           PASS*      1.49% on VDD and 1.37% on VSS; the third item was the stale open row
routing      PASS*      6 of 7 items; the 7th was the stale open row
drc          PASS       3 of 3 items; the deck ran on 69 of the die's 345 windows
mutants      PASS       27 of 30 and 18 of 20
rtl          PASS       7 of 7 items; 16 points rest on random runs, with no difference
clocks       PASS       16 of 16 items
constrained  PASS       19 of 19 items
exceptions   PASS       3 of 3 items
sdc          PASS       23 of 23 items
goals        PASS       combiner 1,000 responses per 1,000 cycles, latency 6
record       written    15 figures to ``runs/signoff.csv`` (``--record``), among them 167.7 mW
===========  =========  ==========================================================

The run took 35 minutes on 12 cores. Its verdict line was::

   SIGNOFF FAIL gorlitz_sab (not signed off): 24 passed; failed: routing, ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Coverage is 98.1% of lines and 97.0% of branches, and the power of the
workload is 167.7 mW at TT with 100% of the pins annotated.

A star marks a check that failed only on its stale row in
``signoff/pending`` ("nothing fails under the pending row: remove the
row"). Those rows are gone, and a row for the hold miss stands in their
place.

Slack in ns, worst path of each mode and corner, from the run's reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

=====  ======  ======  =======
Mode   Corner  Setup   Hold
=====  ======  ======  =======
func   SS      0.0034  0.0274
func   TT      0.2474  0.0137
func   FF      0.3137  0.0035
shift  SS      0.5843  0.0147
shift  TT      0.6819  0.0059
shift  FF      0.7338  -0.0012
=====  ======  ======  =======

====================  ====================================  ==================================================  =======
Check                 Startpoint                            Endpoint                                            Slack
====================  ====================================  ==================================================  =======
func SS setup         ``u_clock_reset.core_rst_q``          ``u_response_combiner/merge_data[186]``             0.0034
func FF hold          ``u_near_tracker/entry_open[221]``    ``u_near_tracker/entry_open[215]``                  0.0035
shift FF hold         ``scan_in[6]``                        ``u_mesh_port/u_rx_dat/buffer[3][96]/SI``           -0.0012
====================  ====================================  ==================================================  =======

The one hold miss is the first flop of scan chain 6, reached from its scan
input, which shift mode times from 0 ps against the mean scan_clk arrival.
The global route report of run grt-10 showed it at -15.2 ps, and the repair
at global route, with both corners in one session and a 10 ps margin,
reported hold met. The routed-design ECO (``make eco``) would add the
buffer, but its detailed route is not yet fit for the chain to the GDS
(``runs/eco_first.rst``).

Verification run
================

Run signoff-3 repeated the whole run on the same database after the
pending rows were brought up to date, without ``--record`` and into a
folder of its own (``--out build/signoff/gorlitz_sab_3``). It took 36
minutes on 8 cores, and its verdict line was::

   SIGNOFF OPEN gorlitz_sab (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

Its recorded-figures check compared its figures with ``runs/signoff.csv``
and passed (17 of 17). The one open item is the 1.2 ps shift hold miss at
``scan_in[6]``.
