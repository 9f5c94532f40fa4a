=======================
Third clock tree runs
=======================

The third placement (place-4) was built from the floorplan with the gap
between the stacked data buffer macros, the denser upper power straps
(``runs/power_grid.rst``) and a slew margin of 20% in the flow's
``repair_design``. Three trees were built on it with ``make cts``.

Scan clock ahead of the muxes
=============================

In run final-1 the core insertion at the slow corner was 338.5 ps in func
mode and 399.3 ps in shift mode. The routed shift path showed where the
difference came from::

   scan_clk (in)                                      17.8   17.8
   clock_port_scan_clk14952/Y (BUFx24_ASAP7_75t_L)    32.3   50.1
   clkbuf_0_clock_port_scan_clk_net14951/Y (BUFx24)   35.0   85.1
   clkbuf_1_1__f_clock_port_scan_clk_net14951/Y       23.4  108.5
   u_clock_reset.u_core_mux.u_cell/Y (AO22x2)         31.1  139.6

In func mode the core_clk port buffer drives the mux directly (86.3 ps at
the mux output). The tree builder had treated the scan_clk port buffer's net
as a clock net of its own and given it two BUFx24 levels to reach the three
muxes. Run cts-5 made the port buffers SLVT BUFx24, the builder's own root
cell. The builder then reports the net as already buffered and leaves it::

   [WARNING CTS-0105] Net "clock_port_scan_clk_net15099" already has clock
   buffer clock_port_scan_clk15100. Skipping...

``make clock-tree`` on the tree before repair (placement parasitics, the
platform's wire model) gave these core figures at the slow corner:

======  ===================  ================  ================
Run     Port buffers         Func insertion    Shift insertion
======  ===================  ================  ================
cts-6   LVT, as before       408.7 ps          478.0 ps
cts-5   SLVT                 402.6 ps          431.7 ps
======  ===================  ================  ================

The change takes 46 ps off the core insertion in shift mode and 6 ps in func
mode. Link and ring insertion in shift mode fell by 60 and 81 ps.

Detailed placement after hold repair
====================================

The repair after the tree failed in both cts-5 and cts-6, with and without
the scan clock change::

   [INFO RSZ-0046] Found 1541 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2227 hold buffers.
   [INFO DPL-0034] Detailed placement failed on the following 6 instances:
   [ERROR DPL-0036] Detailed placement failed.

The repair puts a hold buffer at the pin it serves. At the north mesh
input pins that is over a macro, and the rows lie further away than the
legalizer's reach (100 rows and 500 sites). The routed-design ECO already
moved such buffers onto their loads. That step is now a procedure of its own
(``flow/scripts/move_stranded.tcl``), which both ``cts_repair.tcl`` and
``eco.tcl`` call. In cts-7 (LVT port buffers) it moved 406 of the 2,227 new
buffers, and detailed placement passed::

   cts repair: 2227 new cells, 406 moved onto their loads
   cts repair: after  slow  setup WNS     26.1 TNS        0.0 hold WNS     22.2 ps
   cts repair: after  fast  setup WNS    309.8 TNS        0.0 hold WNS      2.0 ps

Both failures came from the placement, not from the scan clock, since the
repair found the same 1,541 to 1,543 hold endpoints with either port buffer.
The SLVT port buffers were therefore taken back in. Run cts-8 has both
changes and passed (setup +26.3 ps, hold +2.6 ps at FF, 2,257 hold buffers).

Tree of the final synthesis
===========================

Its global route was stopped when synthesis changed to keep the RTL's
register names (run synth-names), and the scan outputs were gated with
scan_en. The tree of that placement (place-5, run cts-9) then failed setup
in the flow SDC by 419 ps at SS and 361 ps at FF, on the 16 paths from
scan_en through the new gates to scan_out, which take 5,000 ps of input and
5,000 ps of output budget in one 10,000 ps scan_clk cycle. Both sign-off
modes hold scan_en constant, so ``cts_repair.tcl`` and ``eco.tcl`` now cut
that path for repair only. Run cts-10 repaired as follows::

   cts repair: before slow  setup WNS      7.6 TNS        0.0 hold WNS   -150.5 ps
   cts repair: before fast  setup WNS    400.5 TNS        0.0 hold WNS   -122.7 ps
   [INFO RSZ-0046] Found 1605 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1679 hold buffers.
   cts repair: 1679 new cells, 412 moved onto their loads
   cts repair: after  slow  setup WNS     20.9 TNS        0.0 hold WNS     21.8 ps
   cts repair: after  fast  setup WNS    314.6 TNS        0.0 hold WNS      7.3 ps

``make hold-buffers`` counts 1,679 buffers, 171.4 um2 or 1.96% of the
standard-cell area, within the plan's 260 um2::

   macro inputs          0       0.0   0.00%
   FIFO macro pins       0       0.0   0.00%
   scan shift          367      37.5   0.43%
   mesh inputs         457      46.6   0.53%
   band hops           619      63.2   0.72%
   other               236      24.1   0.28%

As in run cts-4, the band hops (none planned) and the mesh inputs (46.6 um2
against 40) need more than the plan's table, because shift mode times those
inputs from 0 ps against scan_clk.

``make clock-tree`` on cts-10 (placement parasitics, the platform's wire
model) against run cts-4, the tree behind the routed run final-1:

=====  ======  ======  ====================  ====================
Mode   Domain  Corner  cts-4 registers       cts-10 registers
=====  ======  ======  ====================  ====================
func   core    slow    338.0 to 381.5 ps     346.3 to 387.1 ps
shift  core    slow    408.2 to 451.8 ps     372.8 to 413.6 ps
func   link    slow    255.4 to 270.4 ps     247.0 to 262.1 ps
shift  link    slow    328.7 to 343.8 ps     268.1 to 283.2 ps
shift  ring    slow    256.5 to 261.6 ps     175.8 to 180.6 ps
=====  ======  ======  ====================  ====================

Shift mode now costs the core 27 ps over func mode instead of 70 ps. The
core's macro clock pins still arrive from 211.8 ps at SS, so the core skew
with the macros is 175.3 ps, and the worst macro lead is -2.2 ps at FF
(``u_data_buffer.g_data[4]`` against ``merge_busy``). The macro taps are
unchanged from run cts-2. Run route-3 starts from cts-10.
