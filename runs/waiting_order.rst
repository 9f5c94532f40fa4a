=====================================================================
Waiting vector snoops passed by later ones: RTL change and new layout
=====================================================================

Directed tests at the ports of commit ``d54365c`` showed a waiting vector
snoop passed by more than 256 that arrived after it, against the bound that
the interface ("Requests that meet") and the specification ("Fan-out and far
tracker") gave at ``ca2ed93``. The mend of ``5175b70``, which lets an arrival
go straight to a free fan-out in every far tracker read cycle, had broken
it, and the documents had been changed to 512 to fit. The bound of 256
stands, and so does the far-side rate of that mend. The RTL freeze moves to
commit ``1359249``, and the design was laid out again from synthesis (runs
place-19 to views-10 below).

Cause and mend
==============

The far tracker read waiting entries in round-robin order of their entry
indexes. A vector snoop whose entry lay just behind the round-robin pointer
was passed by every later vector snoop written into an entry ahead of it in
that order, and by one direct arrival for each read: up to about 510.

Commit ``1359249`` keeps the entries' valid bits and the search over the
whole free set, but the two far tracker macros now hold the waiting vector
snoops as a queue in arrival order, with write and read pointers and a
count in flops. Each row carries its entry index in its top eight bits,
which were spare. Only older vector snoops are read ahead of a waiting one,
at most 255, each read with at most one direct arrival, so none is passed by
more than 256 that arrived after it. The port schedule, and so the rate, is
unchanged. A queue slot is freed when it is read, not when its combiner
entry completes, so the deadlock of design review D1 (entries taken in
arrival order) does not return. The 256 waiting bits and the round-robin
search are gone, which took synthesis from 57,667 to 54,501 cells and from
7,500.5 to 7,154.5 um2 of standard cells.

Tests
=====

A bench monitor follows every vector snoop that the partner sends to its
first SNP and counts those sent later that had their first SNP earlier. The
both_directions and random runs check the worst count against 256, and
every tracked vector snoop must have had its first SNP once traffic has
drained.

``waiting_order`` (both_directions) has the mesh grant 15 credits on every
TX channel and the partner keep 256 single-target vector snoops in flight.
First the caches hold each response 1,500 to 4,000 cycles, then answer in
the next cycle. Second, with every response held and no SNP credit, the
held responses are released from the last SNP issued to the first, 40
cycles apart, so that each new vector snoop takes the far tracker entry just
freed, below the one before it; then the backlog drains with answers in the
next cycle.

=========================================  ==============  ==============
Worst count of later vector snoops          ``d54365c``     ``1359249``
=========================================  ==============  ==============
both_directions traffic                     8               1
waiting_order, held then prompt answers     132             117
waiting_order, released last to first       372 (fails)     246
=========================================  ==============  ==============

On ``d54365c`` the run ends::

    BENCH FAIL at 28001.198 ns: waiting_order: a waiting vector snoop was passed by 372 that arrived after it, expected at most 256

The first phase follows the stimulus of the directed tests that found the
defect, but in this bench it gave at most 132 on ``d54365c``, against their
259 to 279, and no timing of it tried here (holds until cycle 1,500, 3,000
or 6,000, held answers kept or released, 15 or 3 SNP credits) went over
188. The second phase is what fails the old RTL. Every other run of the
bench passes on ``d54365c`` with the new bench.

Mutant survivor
===============

The first sign-off mutant run on the new RTL caught 26 of 30 in the 'all'
draw. Besides the four survivors of ``runs/mutants_first.rst`` in that
draw, ``far_tracker`` ``free_group_below[5]`` stuck at 0 survived: the free
search then hands out an entry already in use. With the queue, the entry
index only counts the vector snoops in flight, so the fault shows only when
more than 256 are in flight. ``partner_over_limit`` (both_directions, commit
``61b554a``) scatters the free entries with answers 1 to 60 cycles late,
stops the SNP credits so that 256 vector snoops fill the far tracker, and
sends 32 more on near tags in flight but of the other epoch, which must
wait. A hand-made copy of the mutant fails it (``cache snoop to target 10
addr 2a00000065cf txn 1 matches no vector snoop``: queue rows overwritten),
and the design passes. The mutant run then caught 27 of 30 and 18 of 20,
with the five survivors of ``runs/mutants_first.rst``.

Near side rates
===============

The merge_pipeline run now measures the near side with data in every
combined response, and all four measurements use answers without partial
data, a data response counted once for its two beats:

==========================================  ============  =============
Answers per 1,000 cycles                     no data       data
==========================================  ============  =============
1 target (merging off)                       500           167
2 targets (timeout 0)                        1,000         313 (156 vector snoops)
==========================================  ============  =============

Before, with 4% partial data answers counted by beat, the same run gave 484
and 949 without data.

The new layout
==============

On the old outline the floorplan check failed on the smaller netlist
(``planned utilization 53.02% ... within 0.5 of 54.0%``), so the outline was
taken again for the RTL freeze (commit ``2f4521f``): core 219.240 x 137.160
um (4,060 sites by 508 rows, 1.598:1), die 223.560 x 141.480 um, 54.02%
starting utilization. On the lower core the north macro row's halo cuts the
rows from y = 92.9 um in the core, and the tap check failed on the top 14
registers of the east pass-through zone (``14 cells lie more than 30.0 um
from a tap along one of their wells``), so the zones now end at 93 um. Three
starts of ``make final`` were stopped before detailed placement, one for
each of these two changes and one for a comment in ``flow/outline.mk``. The
fourth ran from synthesis on 8 threads (place-19 to final-15)
with the scripts of final-14, then ``signoff run --record`` (signoff-18) and
the project's own checks and views (views-10).

==============================  ======================  ======================
Figure                          final-14 (``03516e4``)  final-15 (``1359249``)
==============================  ======================  ======================
Cells at synthesis              57,667                  54,501
Core area                       30,643.7 um2            30,071.0 um2
Starting utilization            54.23%                  54.02%
Setup at global route (SS)      +5.9 ps                 +10.2 ps
Setup, sign-off (func, SS)      +20.6 ps                +34.6 ps
Hold, sign-off (FF)             +5.8 ps                 +5.1 ps (func and shift)
Hold, sign-off (SS)             +11.9 ps                +13.8 ps
Core skew with macro pins (SS)  78.2 ps                 77.5 ps
Core insertion func / shift     330.7 / 339.8 ps        325.0 / 343.2 ps
Worst macro lead (FF)           25.2 ps                 26.3 ps
Hold buffers                    1.76% (1,565)           2.13% (1,826)
SLVT share                      14.95%                  14.82%
Standard-cell area              8,878.1 um2             8,545.6 um2
Final utilization               56.23%                  56.20%
Wire                            707,625 um              685,994 um
Workload power                  169.0 mW                168.4 mW
IR drop VDD / VSS               1.49% / 1.37%           1.50% / 1.38%
Detailed route, ECO             36.9, 94.3 min          38.5, 119.0 min
==============================  ======================  ======================

The sign-off run ends::

    SIGNOFF PASS gorlitz_sab: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its worst setup path runs from the core reset register into the fan-out's
issue address, and its worst hold at FF lies between two completion queue
registers of the combiner (``runs/worst_paths.rst``). The ECO repaired shift
hold from -0.6 ps with 31 buffers, and func needed no repair. Its clock
session stopped once on a pin without access point
(``u_snoop_fanout/u_far_tracker/entry_in_use[235]``) and routed clean on the
second try. The views' own sessions without input drivers read shift hold at
FF of -0.7 ps, met with the specification's port driver. Throughput at the
ports is unchanged: 1,000 responses per 1,000 cycles at 1, 2 and 32 targets
after a pause of SNP credits, and 500 and 750 with data at 1 and 2 targets.
Coverage is 99.0% of lines and 98.2% of branches. CI passed in 11.8 minutes
on a fresh clone of ``2f4521f`` beside the ECO.

Weaknesses left
===============

- The first phase of ``waiting_order``, the stimulus of the directed tests
  that found the defect, does not fail the old RTL in this bench (at most
  132 later vector snoops against their 259 to 279); the failing phase is a
  constructed release order.
- The bound of 256 is reached only in a proof sketch (255 older reads, one
  direct arrival each); the bench's worst on the new RTL is 246.
- ``partner_over_limit`` drives the partner past the interface's limit of
  256 vector snoops in flight, with near tags reused across epochs, only to
  reach the free-entry search; no compliant partner shows that fault.
- The earlier weaknesses of ``runs/port_defects.rst`` stand, except the
  untested bound on waiting vector snoops and the unmeasured near-side rate
  with data, which this change covers.
