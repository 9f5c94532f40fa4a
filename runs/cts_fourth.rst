=======================
Fourth clock tree runs
=======================

Run final-2 left the core clock tree open on three counts at the slow corner
(``make clock-tree`` on the routed database): insertion 370.9 ps in shift mode
against 350 ps, skew 163.0 ps with the macro pins against 80 ps, and a worst
macro lead of 8.0 ps at the fast corner against 25 ps. These runs rebuilt the
tree step on the placement of final-2 (runs cts-11 and cts-12) and then on a
new placement with scan_clk moved (run cts-13), each in a flow variant of its
own. The figures below are the tree step's own, from placement parasitics
with clock wires estimated as M5, unless a row says otherwise.

Where the skew came from
========================

A macro chain from a tree point to the macro pin slows down by about 1.4
from the fast to the slow corner when its wire dominates, and the SLVT tree
by about 1.6. A macro that leads its flops by 25 ps at the fast corner then
leads them by about 40 ps at the slow corner, and the register spread of
36 ps comes on top. The plan's window is therefore narrow: the macro must
lead its earliest flop by 25 ps at FF and still arrive within 80 ps of the
latest register at SS. RVT cells slow down by about 1.85, HB delay cells by
1.95, so an RVT chain from an earlier point keeps the lead at FF and arrives
later at SS.

Comparing the tree step of final-2 with its routed database, macro by macro
(``func.sdc``, both corners):

==========================  ============  =============  ====================
Figure                      Tree step     Routed         Shift when routed
==========================  ============  =============  ====================
Earliest launching flop     218 to 223    196 to 203     about -21 ps (core)
Macro arrival, fast         130 to 209    115 to 190     -12 to -25 ps
Macro lead, fast            11 to 90      8 to 83        -3 ps (spread 7 ps)
Macro arrival, slow         202 to 316    187 to 298     -15 ps (spread 5 ps)
Latest register, slow       about 348     349.7          about 0
==========================  ============  =============  ====================

So a routed macro loses about 3 ps of lead and about 15 ps of skew margin
against the tree step.

Runs
====

Run cts-11 chose each tap from the tree's buffer inputs with both limits in
view, with SLVT or RVT chains and up to two HB cells, measured and chosen
again three times. Its first choice read the arrivals before any parasitics
and was fixed. In two trials (cts-11a within 100 um of the mouth, cts-11b
within 160 um), the feed buffers on the tree's own nets made every core
register later::

   clock plan: core tree has 857 buffer inputs, latest register 317.6 ps at slow
   clock plan: core tree has 857 buffer inputs, latest register 371.6 ps at slow

The bare tree ends at 317.6 ps. With the feeds on its nets it ended at 348.1
ps (cts-11a) and 371.6 ps (cts-11b), and the HB chains that the skew asked
for could only start on the upper levels. Run cts-12 hung the core taps on a
trunk buffer of their own beside the core mux (RVT BUFx12) and the link taps
on the link mux output. The core registers stayed at 321.6 ps, but the trunk
took 42 ps at the fast corner under its 28 feeds, and the far tracker and
data buffer macros led by -9.9 to -1.0 ps. Run cts-13 made the trunk an SLVT
BUFx24, added a direct BUFx24 from the start point to the pin as an option,
and aimed at 30 ps of lead and 70 ps of skew. It was built on a new
placement with scan_clk on the west edge at y = 84 um, level with the core
mux, and a BUFx24 of its own for the core mux.

==========  ==============================  ===============  ===============  ===========
Run         Taps                            Latest core      Core macros      Worst lead
                                            register, slow   slow             fast
==========  ==============================  ===============  ===============  ===========
cts-10      tree points, SLVT pair          about 345        202 to 316       11.1
cts-11a     tree points, both limits        345.4            240 to 302       -5.7
cts-11b     tree points, HB chains          371.6            (not finished)   --
cts-12      RVT trunk, link from mux        321.6            263 to 303       -9.9
cts-13      SLVT trunk, direct option       326.5            244 to 285       3.4
==========  ==============================  ===============  ===============  ===========

The far tracker and the data buffer macros sit furthest from the trunk. Their
shortest chain takes 88 to 94 ps at the fast corner, most of it in wire, and
the trunk starts at 95 ps, so they cannot lead flops that arrive at about 190
ps by 30 ps. The link taps lead by 6.2 to 20.9 ps, because the link tree is
short (registers at about 260 ps slow) and a chain from the mux output takes
37 to 53 ps.

Cts-13 was kept. Its repair::

   cts repair: before slow  setup WNS     15.2 TNS        0.0 hold WNS    -99.4 ps
   cts repair: before fast  setup WNS    398.5 TNS        0.0 hold WNS    -79.1 ps
   cts repair: 1847 new cells, 672 moved onto their loads
   cts repair: after  slow  setup WNS     20.5 TNS        0.0 hold WNS     22.2 ps
   cts repair: after  fast  setup WNS    335.5 TNS        0.0 hold WNS      9.7 ps

``make clock-tree`` on it, with the platform's clock wire model (51 ohm/um),
as for cts-10 in ``cts_third.rst``:

=====  ======  ======  ==================  ==================  =====
Mode   Domain  Corner  Registers           Macros              Skew
=====  ======  ======  ==================  ==================  =====
func   core    slow    307.1 to 349.4      262.0 to 310.6      87.4
shift  core    slow    319.3 to 361.5      274.1 to 322.7      87.4
func   link    slow    255.2 to 264.6      186.5 to 218.6      78.1
shift  ring    slow    182.6 to 185.7                          3.1
=====  ======  ======  ==================  ==================  =====

Against cts-10 the core registers are 38 ps earlier in func mode (346.3 to
387.1 ps), and shift mode now costs the core 12 ps over func mode instead of
27 ps. The worst lead reads -19.4 ps here (``g_data[6]`` against
``merge_data[134]``), since this wire model slows the long macro chains more
than the tree. The routed figures are in ``route_fourth.rst``.

Still open: the lead at the far macros and at the link FIFOs, and the skew of
the routed core tree with the macro pins, which the calibration above puts at
about 95 ps. Closing them needs a shorter register spread or macros placed
nearer the core mux.
