============================================================================
Seventh clock tree record: the routed clock trees tuned by threshold voltage
============================================================================

On final-5 the project's clock tree check failed on the core domain: skew
with the macro clock pins was 92.3 ps against 80 ps, and 17 macro clock
pins (16 core, 1 link) led their earliest driving flop by less than 25 ps
at FF, the worst by 2.8 ps (``cts_fifth.rst``). Every earlier attempt
changed the tree step and was judged only after a new detailed route, and
the routed tree never came out as estimated (``cts_sixth.rst``). This
record reports a step in the ECO on the routed design that moves the
routed arrivals without moving a wire (``flow/scripts/clock_eco.tcl``), its
three trial versions on final-5's database (runs clock-1 to clock-3), and
the flow run that took it into the design (runs route-7, eco-5, final-6).

Why threshold voltage
=====================

The SL, L and R flavours of each buffer differ in the library's LEF only
in the threshold implant layers (``RVTN``/``RVTP``, ``SLVTN``/``SLVTP``
and so on): ``diff`` of the ``BUFx12f`` macros of the three LEFs shows
nothing else. A swap therefore keeps every route, every pin access and the
extracted parasitics. In one session on final-5 with its SPEF, the chain
of the transmit FIFO ``g_macro[1]`` wclk (R feed, R tap) read, in ps at FF
and SS:

=============================  =======  =======
Chain                          FF       SS
=============================  =======  =======
R feed, R tap (final-5)        167.0    282.8
R feed, SL tap                 155.6    255.2
SL feed, SL tap                149.5    237.2
L feed, SL tap                 151.7    243.8
=============================  =======  =======

Reading the SPEF again after the swaps gave the same figures to 0.1 ps, so
``replace_cell`` keeps the nets' parasitics. One flavour step moves an
arrival about 2.5 times as far at SS as at FF. That suits the two limits:
a slower chain raises a macro over the skew floor at SS for little lead at
FF, and a faster one gains lead where the pin has room above the floor.

The far chains are bound by wire, not by cells. The FF hold path into
data buffer ``g_data[4]`` on final-5 (one corner loaded, the flow's
extraction) reads, for its clock::

   clock_tap_29_feed/Y (BUFx12_ASAP7_75t_SL)    17.5  103.8   load 34.4 fF
   clock_tap_29/A                                36.7  140.5   slew 111.7 ps
   clock_tap_29/Y (BUFx12_ASAP7_75t_SL)         25.0  165.5   load 28.1 fF
   g_data[4] .../u_macro/clk (fakeram7_128x64)   18.8  184.3   slew 46.2 ps

The 130 um of wire from the feed beside the core trunk to the tap at the
channel mouth costs 36.7 ps, and the slow edge it leaves costs the tap
another 25 ps. On the routed trial route-6, whose feeds lay on M6 and M7,
the same wire cost 34.2 ps. Both cells are already SL, so no flavour makes
this chain faster.

The step
========

``clock_eco.tcl`` runs as the ``clock`` session of ``eco.tcl``, between the
first extraction and the hold repair of the two modes. It loads both
corners in func mode and reads arrivals as the clock tree check reads them.
In each round it walks the macro clock pins in name order:

- floor: a pin that arrives earlier at SS than its domain's latest sink
  less 80 ps (plus 1.5 ps margin) tries each chain cell one flavour slower
  and keeps the one that reaches the floor with the most lead;
- chain: a pin short of 25 ps (plus 1 ps margin) steps its feed and tap
  buffers towards SL while it stays above the floor;
- leaf: then each leaf buffer over one of its driving flops that is too
  early steps towards R until that leaf's driving flops are late enough.

Each move is measured on the sinks under the cell and undone when a sink
becomes later than its domain's latest sink at either corner, when a
chain move takes the pin under the floor, or when setup at SS drops under
8 ps. The latest sink of each domain therefore never moves, and with it
the insertion delay in both modes.

Trials on final-5's database
============================

Each trial read final-5's ``6_final.odb`` and ``6_final.spef`` and wrote a
database of its own; none changed final-5. Figures from the step's own
summary lines:

======== ================================================  ==========  ==========  ===========  ===========  =========
Run      Version                                           Cells       Core skew   Link skew    Pins short   Setup SS
======== ================================================  ==========  ==========  ===========  ===========  =========
final-5  (before)                                          --          92.3        79.3         17, 2.8      +15.0
clock-1  each early leaf as slow as the limits allow       205 (358)   78.5        76.9         10, 7.7      +28.2
clock-2  moves of a pin that stays short undone            38          78.5        76.9         10, 3.8      +15.0
clock-3  leaves stop once their flops are late enough      205 (341)   78.4        76.9         10, 7.7      +20.5
======== ================================================  ==========  ==========  ===========  ===========  =========

Skew is at SS in ps; "pins short" is the number of macro clock pins under
25 ps and the worst lead in ps; cells are those changed, with the flavour
steps in brackets (a cell from SL to R takes two). Clock-1 printed the
steps as its count; the cells are counted here from its move lines. Most
of its steps were for the far pins that no leaf move brings to 25 ps.
Clock-2 undid the moves of every pin that stayed short (446 steps made,
38 cells left changed) and kept the count of short pins, but left ``g_data[4]``
at 3.8 ps. Clock-3 stops a leaf once its driving flops are late enough
and keeps what a short pin gains, which is hold margin at its inputs. It
is the version in the flow.

On clock-3's database, in one-corner sessions of the ECO's report (mode's
SDC, SPEF of final-5): func setup +20.5 ps at SS, hold +3.0 ps at FF in
func and in shift (final-5: +2.1 ps) and +16.0 ps at SS; no pin over the
slew or capacitance limits. SLVT share 15.39% (``make vt-mix``). The clock
tree check (``make clock-tree``) on it:

=====  ======  =========================  ===========================
Mode   Domain  Insertion at SS (ps)       Skew at SS with macros (ps)
=====  ======  =========================  ===========================
func   core    320.0                      78.4
func   link    258.0                      76.9
func   ring    162.2                      3.3
shift  core    345.0                      78.4
shift  link    272.2                      76.9
shift  ring    187.7                      3.3
=====  ======  =========================  ===========================

Insertion and skew pass in every domain, mode and corner. The lead still
fails: 7.7 ps at ``g_data[4]`` against ``merge_data[61]``.

The pins still short on clock-3, lead at FF in ps:

==========================================  ======  =======  =====
Macro clock pin                             FF      SS       Lead
==========================================  ======  =======  =====
data buffer ``g_data[4]``                   179.8   267.5    7.7
data buffer ``g_data[6]``                   176.3   265.2    8.1
far tracker ``g_macro[1]``                  171.8   256.7    11.5
near tracker                                175.6   261.2    14.1
far tracker ``g_macro[0]``                  168.7   257.1    15.3
data buffer ``g_data[7]``                   163.5   251.3    20.9
data buffer ``g_data[5]``                   162.8   251.9    21.6
receive FIFO ``g_macro[0]`` rclk            164.9   251.2    23.0
accumulator ``g_state[1]`` rclk             164.5   246.0    23.4
transmit FIFO ``g_macro[3]`` rclk (link)    126.0   213.5    24.5
==========================================  ======  =======  =====

All of them have SL chains, so only later driving flops can help, and
their leaves stop at the domain's latest sink. The first five need 10 to
17 ps more than any leaf gives: their chains have to get faster, which
takes a shorter or stronger feed wire (a repeater or a wider M6/M7 wire on
the 130 um from the trunk, or the tap buffer inside the pin channel), that
is, a new tree step and route.

Larger cells do not close it either. A what-if session on final-6 (its
database and SPEF, the wires kept as they are, which a real resize would
move a little) swapped the feed and tap buffers of ``g_data[4]`` and
``g_data[6]``, in ps at FF / SS:

=============================  ===============  ===============
Feed, tap                      ``g_data[4]``    ``g_data[6]``
=============================  ===============  ===============
BUFx12, BUFx12 (final-6)       179.8 / 267.5    176.3 / 265.2
BUFx24, BUFx12                 179.5 / 264.8    176.1 / 263.0
BUFx12, BUFx24                 181.4 / 267.3    178.0 / 265.1
BUFx24, BUFx24                 181.1 / 264.4    177.8 / 262.9
BUFx16f, BUFx16f               173.2 / 254.0    170.1 / 252.6
=============================  ===============  ===============

All SL. The best, ``BUFx16f`` for both, gains 6.6 ps at FF, where
``g_data[4]`` needs 17.3 ps (its earliest driving flop is at 187.5 ps).

Run route-7, eco-5 and final-6
==============================

Run route-7 rebuilt final-5's flow from the floorplan with the committed
scripts: the tree step's databases are byte for byte those of final-5, the
global route and hold repair logs match line for line but for run times,
and detailed route had the same violation counts in each iteration (20,080,
2,648, 1,888) and ended with no marker and 704,985 um of wire in 83
minutes. Run eco-5 is ``eco.tcl`` with the clock session, on route-7's
result. Its own lines:

::

   clock eco: before core skew 92.5 ps at slow (227.9 to 320.3 ps)
   clock eco: before link skew 80.0 ps at slow (178.5 to 258.5 ps)
   clock eco: before 18 macro clock pins lead by less than 25 ps, the worst by 2.6 ps (...g_data\[4\]...); setup 14.7 ps at slow
   clock eco: floor clock_tap_19_feed      SL to L for u_response_combiner/u_accumulator.g_state\[1\].u_state/u_macro/wclk: lead 18.9 ps, 248.0 ps at slow
   clock eco: chain clock_tap_10           L to SL for u_link_interface/u_tx_fifo.g_macro\[1\].u_regfile/u_macro/wclk: lead 26.5 ps, 255.1 ps at slow
   clock eco: round 1 changed 355 cells
   clock eco: round 2 changed 0 cells
   clock eco: after  core skew 77.6 ps at slow (242.5 to 320.2 ps)
   clock eco: after  link skew 77.6 ps at slow (180.7 to 258.3 ps)
   clock eco: after  11 macro clock pins lead by less than 25 ps, the worst by 7.5 ps (...g_data\[4\]...); setup 20.1 ps at slow
   clock eco: wrote 5_4_eco_clock.odb with 210 cells changed

Its round lines count flavour steps (a leaf that goes from SL to R takes
two), the last line cells. It changed 210 cells: 8 floor and 6 chain steps on 12 feed and tap buffers
of 11 chains, and 198 leaf buffers. The whole ECO took 74 minutes. The
shift session then split the one mesh
transmit net as in eco-4 (hold at FF was met, +3.0 ps), routed again with
no marker in 44 minutes, and the func session found nothing to repair:

::

   eco: func  slow  report  setup WNS     20.5 TNS        0.0 hold WNS     15.3 TNS        0.0 ps
   eco: func  fast  report  setup WNS    322.1 TNS        0.0 hold WNS      3.0 TNS        0.0 ps
   eco: shift slow  report  setup WNS    603.0 TNS        0.0 hold WNS     15.3 TNS        0.0 ps
   eco: shift fast  report  setup WNS    752.2 TNS        0.0 hold WNS      3.0 TNS        0.0 ps
   eco: func setup WNS at the slow corner 14.7 ps before, 20.5 ps after

Against eco-4, one more pin is short: the floor margin of 1.5 ps moved the
feed of accumulator ``g_state[1]`` wclk one step slower (route-7's latest
core sink came 0.2 ps later than final-5's), and its leaves gave back only
part of the lead.

Run final-6 is fill, the final report and the GDS of eco-5. The project's
checks on it:

- ``make clock-tree``: insertion and skew pass in every domain, mode and
  corner: core 320.0 ps (func) and 345.0 ps (shift) at SS with 77.5 ps of
  skew (registers 285.8 to 320.0 ps, macros 242.5 to 267.5 ps), link 258.0
  and 272.2 ps with 76.9 ps, ring 162.2 and 187.7 ps with 3.3 ps. The lead
  fails in both modes: 7.7 ps at ``g_data[4]`` against
  ``merge_data[61]``.
- ``make macro-leads``: 11 pins under 25 ps (10 core, 1 link): the ten of
  clock-3 and accumulator ``g_state[1]`` wclk at 24.0 ps.
- utilization 53.70% starting and 55.89% final at 1.5973:1; SLVT share
  15.38%; hold buffers 2.39% (2,140, as final-5); four-state reset
  simulation passes.

- scan shift simulation of the routed netlist passes (16 chains, 211 s).

Run views-3 is ``make views`` on final-6; the views check passes. Its model
sessions, without the input drivers, read hold at -2.5 ps (SS) and -0.3 ps
(FF) in shift mode, against -5.0 and -1.6 ps for views-2: the held
functional inputs without their ``BUFx4`` drivers, as ``signoff_fourth.rst``
explains.

Sign-off run signoff-8 (``signoff run signoff/gorlitz_sab.toml --record -j
12``, about 43 minutes) on final-6::

   SIGNOFF PASS gorlitz_sab: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its recorded figures (``runs/signoff.csv``): setup +20.5 ps (func, SS, core
reset register into the combiner's merge data), hold +3.0 ps (FF, the scan
path from a mesh receive buffer flop into an input flit register), 167.1 mW,
704,999 um of wire, static IR drop 10.44 mV on VDD (1.49%) and 9.59 mV on
VSS (1.37%). The worst path of each mode, corner and check is in
``runs/worst_paths.rst``.

The clock tree item stays open in ``signoff/pending`` on the lead alone.
