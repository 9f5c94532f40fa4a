=======================
Second clock tree runs
=======================

The second round of clock trees was built on the placement with the
pass-through pins and register zones spread over y = 46 to 94 um (run
place-zones). The tree itself was built as in the first run
(``runs/cts_first.rst``). What changed is where the macro clock taps stand.
Four trees were built from the same placement, each with ``make cts`` in a
flow variant of its own, and measured with ``make clock-tree`` (placement
parasitics, each mode's SDC):

==========  ==========================================================  =====================  ===============  ==========
Run         Tap arrangement or tree setting                              Core registers, slow   Core skew, slow  Link skew
==========  ==========================================================  =====================  ===============  ==========
cts-2a      tap buffer at the channel mouth, fed from the tree net       434.5 to 496.0 ps      247.6 ps         81.3 ps
cts-2       feed buffer at the tree point, tap buffer at the mouth       358.6 to 395.8 ps      173.7 ps         66.3 ps
cts-2x16    as cts-2, BUFx16f in place of BUFx12 in the tree             350.7 to 401.7 ps      152.5 ps         58.7 ps
cts-2c30    as cts-2, leaf clusters of 30 sinks                          352.3 to 407.7 ps      177.7 ps         55.2 ps
==========  ==========================================================  =====================  ===============  ==========

Skew counts the macro clock pins with the registers. The tap buffer at the
mouth of the pin channel, fed straight from a tree net (cts-2a), hung up to
80 um of wire on the upper tree levels, and every core register came 80 to
100 ps later than in the first run. A second BUFx12 beside the tree point
(cts-2) keeps that wire off the tree and brings the registers back to the
first run's arrival (343 to 389 ps). The delay from the tree point to the
macro pin fell from 54 to 108 ps at the fast corner to 60 to 101 ps.

Neither a larger buffer nor larger leaf clusters shortened the core tree:
the path depth stayed at five to six buffers and the latest register moved
by 6 to 12 ps the wrong way. The BUFx16f tree's lower core skew comes with
51 ps among the registers alone (37 ps in cts-2), so both were left out.

Run cts-2 was kept, and its figures are these:

=====  ======  ======  ===============  ===============  =========  =====  =======
Mode   Domain  Corner  Registers        Macros           Insertion  Skew   Verdict
=====  ======  ======  ===============  ===============  =========  =====  =======
func   core    slow    358.6 to 395.8   222.2 to 355.7   395.8      173.7  FAIL
func   core    fast    243.5 to 281.3   147.7 to 249.5   281.3      133.6  FAIL
func   link    slow    256.4 to 269.6   203.3 to 226.8   269.6      66.3   PASS
func   link    fast    161.9 to 174.5   123.8 to 144.2   174.5      50.7   PASS
func   ring    slow    163.7 to 167.9                    167.9      4.3    PASS
func   ring    fast    99.9 to 104.5                     104.5      4.6    PASS
shift  core    slow    421.3 to 458.5   284.9 to 418.4   458.5      173.7  FAIL
shift  core    fast    289.9 to 327.6   194.1 to 295.8   327.6      133.6  FAIL
shift  link    slow    329.7 to 343.0   276.7 to 300.2   343.0      66.3   PASS
shift  link    fast    220.7 to 233.3   182.6 to 203.0   233.3      50.7   PASS
shift  ring    slow    255.6 to 259.9                    259.9      4.3    PASS
shift  ring    fast    172.5 to 177.1                    177.1      4.6    PASS
=====  ======  ======  ===============  ===============  =========  =====  =======

Among the registers alone the core skew is 37 ps. Eight of the 28 core
macro pins could not find a tree point far enough ahead within 80 um and
took the earliest one, up to 136 ps ahead of the registers, and the worst
lead measured by ``make clock-tree`` is 0.4 ps
(``u_data_buffer.g_data[6]`` against ``merge_data[135]``) against the
25 ps asked for.

The repair after the tree reported::

   cts repair: before slow  setup WNS    -45.7 TNS    -1658.1 hold WNS   -125.8 ps
   cts repair: before fast  setup WNS    394.7 TNS        0.0 hold WNS    -98.6 ps
   [INFO RSZ-0046] Found 550 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 574 hold buffers.
   cts repair: after  slow  setup WNS     25.8 TNS        0.0 hold WNS     11.4 ps
   cts repair: after  fast  setup WNS    394.7 TNS        0.0 hold WNS     10.0 ps

``make hold-buffers`` counts 574 buffers, 58.6 um2 or 0.68% of the
standard-cell area: 426 on scan shift hops, 52 at mesh inputs, 10 at macro
inputs and 86 others. SLVT is 16.7% of 60,798 cells (``make vt-mix``).

Still open: core insertion is 46 ps over the 350 ps limit in func mode and
109 ps over in shift mode at the slow corner, and the core skew with the
macro pins is 94 ps over. The port buffer, the clock mux and the root take
about 130 ps before the first tree level, and the scan clock's own buffering
to the three muxes adds about 60 ps in shift mode. A cell with a stronger
output than the AO22x2 in the ``clock_mux`` wrapper, and macro taps that
leave the tree at a level chosen per macro rather than within 80 um, are the
next changes.
