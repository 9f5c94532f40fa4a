==============
Closure record
==============

This record follows the block from its first routed run to the sign-off of
final-12, in the order the problems were solved. Each step names its runs
and the record that gives the tool's lines and the figures.

Routing and the ECO
===================

Run route-5 routed the full design with no router marker
(``route_fifth.rst``). The ECO on the routed database then split the one
mesh transmit net that signoff-4 had found over the 0.32 ns slew limit (76
pins, worst 0.4136 ns) and routed again with no marker (eco-3, final-4,
signoff-6). Run eco-4 repeated it with the clock nets beside the new cells
left routed (final-5, signoff-7), and route-7 rebuilt that route from the
committed scripts with the same result.

The ECO also tunes the clock trees by threshold voltage alone
(``clock_eco.tcl``, run eco-5, ``cts_seventh.rst``). The SL, L and R
flavours of a buffer share their pins and obstructions, so 210 clock
buffers changed flavour without moving a wire. Core skew with the macro
clock pins went from 92.3 ps (final-5) to 77.5 ps, and the worst macro
clock lead from 2.8 to 7.7 ps at FF. Run final-6 is its GDS.

On a new machine, ``make signoff`` rebuilt final-6 from an empty build
folder in 4 hours (runs route-8 to signoff-9, ``signoff_fifth.rst``). The
router's counts, the ECO's lines, the own checks' figures and the sign-off
figures were those of final-6 and signoff-8.

Macro clock lead
================

Every macro clock pin must lead its earliest driving flop by 25 ps at FF.
The chains of the far data buffer and tracker macros were bound by their
130 um of wire from the core trunk, and their SL buffers could not get
faster. The flops that drive them can get later only until they meet the
domain's latest register (``cts_fifth.rst``, ``cts_seventh.rst``).

These trials were not adopted:

================================================  =====================================================  =======================
Trial                                             Result                                                 Record
================================================  =====================================================  =======================
Tree step changed (place-7 to route-6)            register tree unbalanced                               ``cts_sixth.rst``
Feeds and legs at five times the minimum width    first did not route clean; second fell to narrow M2    ``cts_eighth.rst``
(eco-6, eco-7)                                    and M3, which extract at a narrow wire's resistance,
                                                  and the leads got worse
Rows between the stacked data buffers, north      13 pins short at global route against 11, 28% more     ``cts_eighth.rst``
row turned over (grt-17)                          wire
Driving flops clocked later (what-if)             7 of 11 short pins closed, core skew 83 to 96 ps       ``signoff_fifth.rst``
Twelve chains on the copy of the mux (grt-19)     the far pins lose more than the new ones gain          ``cts_ninth.rst``
Trunk's short chains on a second mux copy         func lead met by 0.1 ps, shift core insertion          ``cts_eleventh.rst``
(eco-14)                                          353.0 ps against 350
================================================  =====================================================  =======================

These steps were adopted:

1. The tree step starts the eight macro clock chains most short of lead at
   a copy of the core clock mux, which skips the mux's load and the trunk
   stage (``post_cts.tcl``, runs cts-21 to signoff-10, ``cts_ninth.rst``).
   At global route 3 pins were short against 11. After the detailed route
   those chains came out slower, and the ECO's clock tuning slowed them
   again to keep the 80 ps skew at SS, so final-8 still had short pins
   (worst 16.0 ps). Setup went from +20.5 to +30.1 ps.
2. The ECO gives the chains still short of their lead, and the leaf
   buffers over their early driving flops, buffers of other sizes after the
   flavour tuning (``clock_size.tcl``, runs eco-10 to signoff-12,
   ``cts_tenth.rst``). A chain whose leg runs mostly on M6 and M7 keeps its
   buffers. Run final-9 had 4 pins short at FF against 8, the worst by
   20.0 ps against 16.0 ps.
3. The far legs are wire delay, the same at both corners, so a far pin is
   late at FF for its time at SS, while the flops that drive it sit behind
   cell delay alone (``cts_eleventh.rst``). The ECO now begins with a
   session that routes the six vertical last legs that the router had put
   on M3 (36.3 ohm a micron) again on M5 (19.3) within route guides of its
   own (``clock_legs.tcl``). Its clock session moves the trunk's four short
   chains onto a second copy of the core clock mux, and the core mux's input
   nets keep their route guides, so the scan clock net stays on M6. On
   final-12 no macro clock pin leads by less than 25 ps at FF (worst
   26.4 ps), core insertion is 326.9 ps in func and 344.3 ps in shift at
   SS, and skew is 78.5 ps (runs eco-15 to signoff-14,
   ``cts_twelfth.rst``).

Hold margin
===========

Final-12 holds with +5.1 ps at FF in shift mode. A trial that had the ECO
repair hold to 10 ps in each mode (eco-17 and eco-18, ``signoff_sixth.rst``)
ended at +5.5 ps, since each mode's reroute undid the other's repair. It
cost 11.9 ps of setup and took core clock skew to 81.4 ps, so it was not
adopted. Its rebuild from an empty build folder repeated route-9 and
eco-16 line for line up to the change.

The layout after final-12
=========================

The RTL changed after final-12 to mend ten defects at the ports. Final-14
is its layout, built from synthesis with final-12's scripts, and passed
sign-off in signoff-17 with +20.6 ps of setup and +5.8 ps of hold. Its
worst macro lead is 25.2 ps at FF (``port_defects.rst``).
