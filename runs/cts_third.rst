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
The SLVT port buffers were therefore taken back in, and the route runs from
run cts-8, which has both changes.
