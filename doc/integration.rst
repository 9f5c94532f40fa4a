=======================
Gorlitz-SAB integration
=======================

Gorlitz-SAB is a hardened block of 223.560 x 141.480 um in ASAP7, one per
die-to-die link. It faces the mesh on its north edge, the die-to-die adapter on
its south edge, the neighbouring I/O bridge on its west and east edges (the
576-bit pass-through bus), and takes the register ring and scan on its west
edge. The ports are in ``interface.rst`` and the design in
``specification.rst``.

The figures below come from the routed run final-15 and its sign-off run
signoff-18 (``runs/waiting_order.rst``), unless they name another run.

Pins
====

============  ===========  ============================================================
Edge          Layers       Pins
============  ===========  ============================================================
North         M5, M7       ``mesh_*``, ``core_clk``
South         M5, M7       ``link_*``, ``link_clk``
West          M4, M6       ``pass_in_data``
West          M4, M6       ``ring_*``, ``ring_clk``, ``scan_*``, ``scan_clk``,
                           ``test_mode``, resets
East          M4, M6       ``pass_out_data``
Top           M9           ``VDD`` and ``VSS`` straps, the block's supply pins
============  ===========  ============================================================

Signals use M1 to M7, and M8 and M9 carry the block's supply straps. The
block's LEF abstract obstructs M1 to M9 over the whole outline, so the top
routes nothing over the block and joins its grid to the block's M9 supply
pins.

Clocks
======

The block has four clock inputs. ``core_clk``, ``link_clk`` and ``ring_clk``
are asynchronous to each other, and ``scan_clk`` is used only in shift mode.
Each domain root has a clock mux that selects ``scan_clk`` when ``test_mode``
is 1. In the core domain the clock tree step adds a copy of that mux
(``clock_early.u_core_mux.u_cell``) with the same inputs, which clocks the
eight SRAM macros whose clock chains most need an early start, and the ECO a
second copy (``clock_early_2.u_core_mux.u_cell``) for the core trunk's short
chains.

==========  ========  =================  ============  ================================
Clock       Period    Insertion target   Skew target   Register latency at SS / FF (ps)
==========  ========  =================  ============  ================================
core_clk    1.176 ns  350 ps or less     80 ps         292 to 325 / 185 to 209
link_clk    1.000 ns  350 ps or less     80 ps         248 to 262 / 146 to 157
ring_clk    10 ns     350 ps or less     80 ps         160 to 165 / 97 to 101
scan_clk    10 ns     350 ps or less     80 ps         core 310 to 343 / 196 to 220;
                                                       link 265 to 279 / 160 to 171;
                                                       ring 189 to 194 / 117 to 121
==========  ========  =================  ============  ================================

The latencies are those of run final-15 (``make clock-tree`` on the routed
database with extracted parasitics), from the clock input to the clock pins
of the block's registers. The SRAM macro clock pins come earlier by design:
248 to 262 ps at SS in the core domain and 186 to 206 ps in the link domain,
each at least 25 ps ahead of the flops that drive its inputs at FF (the
least by 26.3 ps). Skew with the macro pins is 77.5 ps in the core domain and
76.2 ps in the link domain, within the 80 ps target. The Liberty views carry
the block's latency at each corner. Balance the
top's tree against the view of the same corner, because each view is written
in a session with only its own corner loaded.

Port budgets
============

Port delays are stated from the mean clock arrival at the block's port
registers (signoff's ``at_mean_arrival``), not from the clock pin, so the
block's insertion delay does not consume them. An input delay of 0.47 ns means
that your path may take up to 470 ps from the clock edge as it arrives at the
block's port registers. If your registers on these paths are clocked at the
same time as the block's port registers, you have the whole stated delay for
your register and wire. Each port is modelled as driven by
``BUFx4_ASAP7_75t_L`` and loaded with 10 fF.

=================  ==========  =========  ==============  ===============
Ports              Clock       Mode       Input min/max   Output min/max
=================  ==========  =========  ==============  ===============
``mesh_*``         core_clk    func       0.03 / 0.47 ns  0 / 0.47 ns
``link_*``         link_clk    func       0.35 / 0.35 ns  0 / 0.35 ns
``pass_*``         core_clk    func       0.65 / 0.65 ns  0 / 0.65 ns
``ring_*``         ring_clk    func       5 / 5 ns        0 / 5 ns
``scan_*``         scan_clk    shift      0 / 5 ns        0 / 5 ns
=================  ==========  =========  ==============  ===============

The 30 ps minimum on the mesh inputs is their hold margin. The reset inputs
are asynchronous: the SDC bounds them with ``set_max_delay
-ignore_clock_latency`` and cuts hold with ``set_false_path -hold``, and each
of them feeds only a synchronizer's first stage. ``test_mode`` is static.

The pass-through bus is registered twice inside the block. The first stage is
within about 12 um of the west edge and the second within 12 um of the east
edge. Its two-cycle latency is fixed, and its registers have no reset.

Reset sequencing
================

All four reset inputs are active low and asynchronous. They are sampled by
two-flop synchronizers, and the logic behind them uses synchronous reset, so
the clocks must run while a reset is low.

- Power-up: hold ``por_n`` low until all three functional clocks run, and then
  for at least 4 cycles of ``ring_clk`` (40 ns), the slowest. You may hold
  ``core_rst_n``, ``link_rst_n`` and ``ring_rst_n`` low with it or leave them
  high. After ``por_n`` rises, the block raises its mesh activation signals
  once the core domain is out of reset, clears its accumulator (128 core
  cycles), and raises ``link_tx_active`` after a FIFO clear of at least 32
  ``link_clk`` cycles.
- Each domain reset alone: hold its input low for at least 4 cycles of that
  domain's clock. The domains may leave reset in any order. A core reset or a
  link reset of either bridge is a link reset for both bridges of a link, so
  expect the partner's ``link_tx_active`` to fall and error responses
  (NDERR) to reach the homes for snoops that were open. A ring reset alone
  changes no configuration. While a bridge's ring domain is in reset, its
  node forwards every packet unchanged, without decrementing the hop, so a
  packet addressed to a node beyond it arrives one node late. Address no
  node beyond a bridge in ring or power-on reset.
- ``test_mode`` must be 0 in functional operation. In shift mode the
  synchronized resets are held inactive.

What each reset does at the ports is listed in ``interface.rst``.

Scan
====

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
balanced to within one flop, shifted by ``scan_clk`` with ``scan_en`` at 1 and
``test_mode`` at 1. Chains are ordered by domain and cross between the three
trees at lockup latches, so you may shift all 16 chains together from one
``scan_clk``. Every scan cell is an ``SDFH`` cell with an inverting output, so
a chain inverts its data once per cell. Chain order, and with it each chain's
length and polarity, follows from the final netlist. Each ``scan_out`` is the
last cell's output ANDed with ``scan_en``, so it reads 0 outside shift. Shift
runs at up to 100 MHz. The constraints cover the functional and shift modes only, and no
capture mode is handed off.

Hand-off views
==============

``make views`` writes them from the final database into
``build/views/base`` (``flow/scripts/views.tcl``) and checks them
(``flow/checks/views.py``):

================================  ============================================
File                              Content
================================  ============================================
``gorlitz_sab.gds``               the routed block
``gorlitz_sab.lef``               abstract of the die's size with every pin on
                                  its edge and layer, M1 to M9 obstructed over
                                  the outline, ``VDD`` and ``VSS`` on M9
``gorlitz_sab.v``                 netlist of the final layout with scan, without
                                  the fill, tap and decap cells
``gorlitz_sab.spef``              extracted parasitics of the final layout. The
                                  platform's extraction rules have one corner;
                                  the SDC derates cells and nets by 5% at every
                                  corner, as sign-off does
``gorlitz_sab_func.sdc``,         each mode's constraints as sign-off reads
``gorlitz_sab_shift.sdc``         them, with the port budgets resolved to
                                  numbers against the block's mean port
                                  register (``-reference_pin``)
``gorlitz_sab_MODE_CORNER.lib``   Liberty timing model of ``func`` and
                                  ``shift`` at ``slow`` (SS) and ``fast`` (FF),
                                  four files
``hold_buffers.txt``              the hold-buffer area by class
================================  ============================================

Each Liberty model is written in an OpenROAD session that loads only its own
corner. In a trial session on final-4 with both corners loaded, the fast func model's
clock-to-output arcs came out only 1.19 times faster than the slow model's
instead of 1.73 times or more, which would hide hold misses at the top. The
views check fails such a model, and ``make views-test`` shows it failing on
one that is 1.25 times faster. The models are written without the
input ports' driving cell, since the model would otherwise count the clock
port's driver into every arc: give the ports their drivers in the top's
SDC. Their hold margin at the pass-through inputs in shift mode counts on
those drivers: with an ideal input edge the views' own session reads shift
hold at FF of -0.7 ps on final-15 (views-10), met under the specification's ``BUFx4_ASAP7_75t_L`` through
10 fF (``runs/cts_eleventh.rst``, ``runs/cts_twelfth.rst``). The models carry the clock tree latency as OpenSTA measures it
(``min_clock_tree_path``, ``max_clock_tree_path``); the register latencies
in the table above are the project's own clock tree check.

Hold inside the block is thin. Sign-off run signoff-18 measured +5.1 ps at
FF in both modes (between two completion queue registers of the combiner). On final-12
a timing session with sign-off's FF parasitics counted 180 shift endpoints
under 10 ps, most of them scan inputs. Flat timing
of a top can read hold inside a block 4 to 6 ps worse than the block alone
(the sign-off command's notes on closing), so time the block flat in the
top's sign-off rather than from the Liberty models alone. An ECO that
repaired hold to 10 ps did not keep that margin through its reroutes and
cost setup, and was not adopted (``runs/signoff_sixth.rst``).

The hold-buffer area of final-15 is 182.0 um2 in 1,826 buffers, 2.13% of the
8,545.6 um2 of standard cells, against the limit of 10%.

IR drop
=======

The block takes its own static drop from the specification's 2.5% per rail,
measured from its M9 supply pins with 2 mW per active macro. Sign-off run
signoff-18 measured 1.50% on VDD and 1.38% on VSS. Static drops of
the levels of a hierarchy add: the drop that the top's grid puts between the
bumps and the block's M9 pins comes on top of the block's own. If your chip
allows a total drop of *D* per rail, your grid must keep the drop at the
block's supply pins within *D* - 2.5%, or you must ask for a tighter block
figure.
