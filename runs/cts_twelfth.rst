=======================================================================
Twelfth clock tree record: macro clock legs on M5 and kept route guides
=======================================================================

Run eco-14 (``cts_eleventh.rst``) met the macro lead in func mode with
0.1 ps to spare and broke core insertion in shift mode, since the core
mux's scan clock net, routed again for the second copy's input, fell from
M6 to M4. This record gives two findings on route-9 and final-9 and the
run that the flow now follows: the router's layer for the macros' last
clock legs, and route guides kept for the nets that only gain a pin.

The last legs ran on M3
=======================

A short script (kept outside the repository) traced the clock path of
every macro clock pin that led by less than 32 ps on final-9, with the
wire of each stage's net by layer. Six of the last legs, from the tap at
the mouth of a pin channel along the macro's edge to its clock pin (M4, on
the edge), ran upright on M3, which has 36.3 ohm a micron against M5's
19.3 (the platform's ``setRC.tcl``). The global router takes M3 there
since it costs two vias fewer from a cell pin than M5 does:

=============================================  ==========================  =============================
Macro clock pin (tap)                          Leg on final-9 (um)         Leg delay, FF / SS (ps)
=============================================  ==========================  =============================
accumulator ``g_state[1]`` rclk (tap 20)       M3 34.2, M4 4.5             32.5 / 35.3
accumulator ``g_state[2]`` rclk (tap 22)       M3 34.2, M4 0.4             26.1 / 28.2
data buffer ``g_data[0]`` (tap 25)             M3 21.7, M5 2.9, M4 0.7     19.8 / 21.2
data buffer ``g_data[2]`` (tap 27)             M3 24.6, M2 0.7, M4 0.2     23.7 / 25.5
data buffer ``g_data[4]`` (tap 29)             M3 24.6, M4 1.0             19.1 / 20.3
data buffer ``g_data[6]`` (tap 31)             M3 24.6, M2 1.2, M4 0.4     19.8 / 20.9
=============================================  ==========================  =============================

That delay is almost all wire, the same at both corners, so these pins
were late at FF for their time at SS, as the far legs of
``cts_eleventh.rst`` were. The other short pins' last legs were short
(upper data buffers ``g_data[5]`` and ``g_data[7]``, 2.8 um) or on M5
already (far trackers, 42.5 and 44.0 um).

The ECO step: ``legs`` (``clock_legs.tcl``)
===========================================

A new first session of the ECO takes each leg from a clock buffer to a
macro clock pin that runs at least 10 um, mostly upright, with more than
half of its wire on M1 to M3. It clears the leg's wires and gives it route
guides of its own: a stack from M1 to M4 over the buffer's pin, M4 along
the buffer's row to the channel column beside the macro's pin edge, M5 in
that column and the next, and M4 along the pin's row to the pin. The
detailed router routes within them; the other nets keep their wires. The
result is extracted before the clock session, which tunes the chains to
it. In run eco-15 the six legs above came out on M5::

   clock legs: u_response_combiner/u_accumulator.g_state\[1\].u_state/u_macro/rclk      now M4 2.0, M5 33.0, M3 1.2, M2 0.1
   clock legs: u_response_combiner/u_accumulator.g_state\[2\].u_state/u_macro/rclk      now M4 1.3, M3 0.7, M5 33.5
   clock legs: u_response_combiner/u_data_buffer.g_data\[0\].u_data/u_macro/clk         now M4 2.0, M5 24.5, M3 0.2, M6 1.4
   clock legs: u_response_combiner/u_data_buffer.g_data\[2\].u_data/u_macro/clk         now M4 1.3, M5 23.6, M3 1.0, M2 0.5
   clock legs: u_response_combiner/u_data_buffer.g_data\[4\].u_data/u_macro/clk         now M4 1.0, M3 0.0, M2 0.1, M5 24.6
   clock legs: u_response_combiner/u_data_buffer.g_data\[6\].u_data/u_macro/clk         now M4 2.1, M5 24.5, M3 0.1

Traced on route-9 with each database's own extraction, the pins arrived
earlier by 4.1 / 3.1 ps (``g_data[6]``, FF / SS), 1.9 / 1.0 ps
(``g_data[2]``) and 10.6 / 10.0 ps (``g_state[1]`` rclk). The 24.5 um M5
legs still take about 15 ps, so the gain was less than the ratio of the
two layers' resistances suggests; why was not analysed further. Before the flavour tuning, 17 pins were short
and the worst lead was 9.6 ps, against 18 and 7.7 ps on route-9 as routed.

Route guides kept for the copy's inputs
=======================================

The second copy's clock inputs hang on the core mux's input nets (the
core_clk port net and the scan clock net). ``finish_edits`` clears a net
whose pins change, and the incremental global route then routes it anew.
A test on route-9 (the copy placed where eco-14 placed it, the incremental
global route alone, outside the repository) showed the router's new guides
for the scan clock net running 92 um on M4 (from x = 9.1 um to the mux),
where the old ones ran 71 um on M6.
``finish_edits`` now saves the guides of the nets that the clock session
names (``::eco_keep_guides``: the copy's A1 and B1 nets) before the
incremental route ends, and puts them back after it, with a stack from M1
to M4 over each new pin's guide cell and M4 along its row to the nearest
old M4 guide. In eco-15 the scan clock net was routed as on final-9
(um per layer)::

   final-9   M6 71.1, M4 25.7, M5 14.3
   eco-15    M6 71.1, M4 26.6, M5 14.0, M3 1.1, M2 0.5

Run eco-15
==========

Run eco-15 (a work tree of its own, on a copy of final-9's build folder)
ran the ECO with the legs session, the ``start`` step of eco-14 and the
kept guides. The fourth pin without access point that eco-14 found
(``u_mesh_port/u_rx_dat/buffer[3][312]`` SI) is cleared from the first
routing session on. The clock session moved four chains from the trunk to
the new copy, an AO22x2 L::

   clock size: start, 4 short core chains at the trunk
   clock size: start AO22x2_ASAP7_75t_SL    fails: u_link_interface/u_rx_fifo.g_macro\[3\].u_regfile/u_macro/rclk at 239.5 ps slow, below the floor
   clock size: start AO22x2_ASAP7_75t_L     least lead 26.8 ps
   clock size: start AO22x2_ASAP7_75t_R     least lead 25.2 ps
   clock size: start at AO22x2_ASAP7_75t_L for 4 chains

(receive FIFO ``g_macro[0]`` rclk 16.0 to 28.1 ps, data buffers
``g_data[7]`` 16.3 to 27.0 ps and ``g_data[5]`` 20.6 to 26.8 ps, receive
FIFO ``g_macro[3]`` rclk 27.0 to 43.4 ps, at the estimate). The
accumulator ``g_state[1]`` rclk, which eco-14 moved, no longer needed to:
its leg on M5 had brought it to 30.4 ps. The sizing that followed left no
pin short at the estimate (worst 26.6 ps), and one detailed route took the
copy, the start nets and 30 resized buffers. Extracted and tuned by
flavour once more::

   clock eco: before 0 macro clock pins lead by less than 25 ps, the worst by 25.9 ps (u_snoop_fanout/u_far_tracker/g_macro\[0\].u_macro/u_macro/clk); setup 29.8 ps at slow
   clock eco: after  core skew 78.4 ps at slow (248.5 to 326.9 ps)
   clock eco: after  0 macro clock pins lead by less than 25 ps, the worst by 26.5 ps (u_snoop_fanout/u_far_tracker/g_macro\[0\].u_macro/u_macro/clk); setup 29.8 ps at slow

The shift session read a hold miss of 0.4 ps at FF. Its slew repair
inserted one buffer, its split put the 127 loads of one mesh transmit net
behind 4 buffers, and its hold repair inserted 14 buffers; its route needed
no second run. The func session needed no repair. The ECO took 74.5 minutes
on 8 threads::

   eco: func  slow  report  setup WNS     29.8 TNS        0.0 hold WNS     13.7 TNS        0.0 ps
   eco: func  fast  report  setup WNS    325.0 TNS        0.0 hold WNS      5.5 TNS        0.0 ps
   eco: shift slow  report  setup WNS    603.1 TNS        0.0 hold WNS     13.7 TNS        0.0 ps
   eco: shift fast  report  setup WNS    751.6 TNS        0.0 hold WNS      5.1 TNS        0.0 ps

On its final database (run final-11), ``signoff run`` passed (28 passed;
lock not applicable in the work tree) and the clock tree check passed in
both modes for the first time::

   clock_tree: PASS func core slow insertion 326.9 ps, skew 78.5 ps over 9660 sinks
   clock_tree: PASS func macro clock lead 26.4 ps at fast (limit at least 25 ps), u_snoop_fanout/u_far_tracker/g_macro\[0\].u_macro/u_macro/clk against u_snoop_fanout/arrival\[25\]$_DFFE_PP_/CLK
   clock_tree: PASS shift core slow insertion 344.3 ps, skew 78.5 ps over 9660 sinks
   clock_tree: PASS shift macro clock lead 26.4 ps at fast (limit at least 25 ps), u_snoop_fanout/u_far_tracker/g_macro\[0\].u_macro/u_macro/clk against u_snoop_fanout/arrival\[25\]$_DFFE_PP_/CLK
   clock_tree: PASS modes func PASS shift PASS, insertion at most 350.0 ps and skew at most 80.0 ps in every domain

The run was stopped before its own checks and views, and the comments of
``clock_legs.tcl`` were corrected (their accumulator figures were final-9's,
not route-9's); since a stage is redone when its inputs' content changes,
``make signoff`` then ran the ECO again from route-9 as run eco-16.

Run eco-16 and final-12: the flow's result
==========================================

Run eco-16 repeated the ECO with the committed scripts (the same thread
count, 8) and printed the same lines as eco-15 in every session: the same
six legs on M5, the same four chains at an AO22x2 L copy, the same 30
buffers of other sizes routed, and the same slack::

   eco: func  slow  report  setup WNS     29.8 TNS        0.0 hold WNS     13.7 TNS        0.0 ps
   eco: func  fast  report  setup WNS    325.0 TNS        0.0 hold WNS      5.5 TNS        0.0 ps
   eco: shift slow  report  setup WNS    603.1 TNS        0.0 hold WNS     13.7 TNS        0.0 ps
   eco: shift fast  report  setup WNS    751.6 TNS        0.0 hold WNS      5.1 TNS        0.0 ps
   eco: wrote 5_4_eco.odb in 4160 s

Its final database is final-12, on which ``make signoff`` in this checkout
ran ``signoff run`` (signoff-14), the project's own checks and the views
(views-7).

``signoff run`` (signoff-14) on final-12 ends::

   SIGNOFF PASS gorlitz_sab: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=8756.9 wire_length_um=7.039e+05 power_mw=167.17 period_ns=1.176 setup_slack_ns=0.029753 hold_slack_ns=0.005091 ...

with static IR drop of 1.49% on VDD and 1.37% on VSS. The worst hold path
is now in shift mode at FF (+5.1 ps, a transmit FIFO read pointer into its
synchronizer's first stage, both on ``scan_clk``); at SS hold is +13.7 ps
against +3.8 ps on final-9 (``runs/worst_paths.rst``). The project's own
checks on final-12 all pass::

   clock_tree: PASS modes func PASS shift PASS, insertion at most 350.0 ps and skew at most 80.0 ps in every domain
   utilization: PASS aspect 1.5973:1, starting utilization 53.70%, current 55.84%
   vt_mix: PASS SLVT share 15.54% of 62587 cells (limit 35%) in 6_final.odb
   hold_buffers: PASS hold buffer area 2.26% of standard-cell area (limit under 10%), 2020 buffers, final database 6_final.odb
   scan shift: PASS in 87 s

(the clock tree figures are eco-15's above, to the tenth of a ps). The
views (views-7) pass their check. Their shift session at FF, without input
drivers, reads hold of -3.2 ps at ``pass_in_data[167]`` into
``u_pass_through/west_stage[167]`` (-2.4 ps on final-9), the same class of
path as in ``cts_eleventh.rst``: a pass-through input with an ideal edge,
met in sign-off under the specification's driver. ``doc/integration.rst``
gives the new figure.

The clock tree row is removed from ``signoff/pending``, which is now empty.
Run signoff-15 (``signoff run --record``) wrote final-12's figures to
``runs/signoff.csv`` and ended SIGNOFF PASS (28 passed; record not
applicable to the run that writes it).

What stays thin
===============

- The least macro lead is 26.4 ps at FF (far tracker ``g_macro[0]``),
  1.4 ps over the limit, and core skew is 78.5 ps against 80. A change
  elsewhere in the ECO can move both; the clock session's own figures
  (``clock eco: after``) show it before the route ends.
- The guides that ``clock_legs.tcl`` and ``guide_restore`` write are the
  project's own. The detailed router kept to them in eco-15 and eco-16 with
  no marker, but nothing forces it to; each run prints the legs' layers
  (``clock legs: ... now``) and ``make clock-tree`` measures the result.
- The far trackers' legs (42.5 and 44.0 um) already run on M5, and M7 was
  not tried for them.
