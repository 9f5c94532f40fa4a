=====================
Third global routes
=====================

The detailed route of run route-2 took 138 minutes on 8 threads, and its
first two passes took an hour. Its first pass left 25,380 markers, 15,500
of them on M2 and 5,800 on M3::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0   1372      0    298      0    174      0     11
   Metal Spacing      104    560      0   1286      0    321      0     32
   Recheck             19   3908      0   2469      0    630      0    148
   Short                0   2609     85    687     24    450     18     78
   eolKeepOut           0   7083      0   1111      0   1017      0     87

Run grt-5 routed the clock tree database of run cts-4 globally twice, with
the upper straps at 10.8 um (``runs/power_grid.rst``), to see whether more
of the M2 and M3 tracks could be kept from the global router:

========  ==============================  ==========  ======  ======  ======  ==========
Variant   Layer adjustment                Overflow    M2      M3      M7      Wire (um)
========  ==============================  ==========  ======  ======  ======  ==========
flat      20% on M2 to M7                 0           232,242 322,531 51,699  814,646
low       45% on M2, 35% on M3, 20% above 0           173,118 287,769 70,219  830,490
========  ==============================  ==========  ======  ======  ======  ==========

The M2 to M7 columns are global route demand in tracks. The low variant moves
a quarter of the M2 demand and a tenth of the M3 demand upwards, with no
overflow and 2% more wire, and was taken (``flow/scripts/pre_global_route.tcl``).
M7 stays below 12% usage with the denser supply straps.

On the placement of run place-4 the same settings needed 14 of the 30 extra
iterations to clear the overflow, and ended at 0 with 839,675 um of wire and
41% usage on M2.

Repair after global route
=========================

On the placement of the final synthesis (run cts-10) the stock step's
repair failed three times in its detailed placement::

   [INFO RSZ-0034] Found 47 slew violations.
   [INFO RSZ-0038] Inserted 61 buffers in 47 nets.
   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  u_snoop_fanout/u_far_tracker/g_macro\[0\].u_macro/wire16865
   [ERROR DPL-0036] Detailed placement failed.

The buffer is a long-wire buffer on a net into a far tracker macro pin, and
``repair_design`` placed it over the 42 um tall macro, out of the
legalizer's reach. Without the slew margin (grt-7) the same buffer came back
(``wire16842``). The stock step offers no hook between its repair and its
legalization, so the repair moved to ``flow/scripts/post_global_route.tcl``
with ``SKIP_INCREMENTAL_REPAIR`` set. That script repeats the stock
sequence (``repair_design``, incremental global route around detailed
placement, ``repair_timing``, the same again) and calls
``move_stranded_cells`` ahead of each legalization.

It still failed twice on the same buffer. In grt-8 the procedure moved
cells that stood outside the core or over a macro. Taking the buffer's only
load to be the macro, grt-9 moved such cells onto a standard cell instead,
but both runs moved the same 6 of the 61 new cells, so the buffer had not
been taken for stranded at all, and that reading was wrong. It stood in the
pin channel between the two far tracker macros, which is neither over a
macro nor outside the core, and has no row for the 42 um of the macros'
height. In grt-10 a cell counts as stranded when its origin lies in no row,
and 7 cells were moved::

   grt repair: design 61 new cells, 7 moved onto their loads
   Total Placement Failures:          0
   [INFO RSZ-0046] Found 289 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 289 hold buffers.
   grt repair: timing 289 new cells, 1 moved onto their loads
   worst slack max 2.8
   worst slack min 10.0

These slacks are the flow SDC's, with both corners in one session. The
project's report of each mode at each corner alone (``make grt-report``,
global route parasitics) reads:

=====  ======  =========  ========
Mode   Corner  Setup WNS  Hold WNS
=====  ======  =========  ========
func   SS      +159.8 ps  +20.8 ps
func   FF      +338.3 ps  -12.7 ps
shift  SS      +683.5 ps  -14.8 ps
shift  FF      +815.3 ps  -15.2 ps
=====  ======  =========  ========

The func hold misses are at the data inputs of the data buffer macro
``g_data[6]`` (``wd_in[42]`` and nearby bits), whose clock tap arrives late
(its lead was -2.2 ps at FF in run cts-10). The shift misses are scan hops
such as ``u_mesh_port/u_rx_dat/buffer[3][96]/SI``. In run grt-4 the same
report read -23.5 ps in shift at SS, and the routed design of that run met
hold at sign-off with +5.0 ps; whether these misses remain is for the
routed run to show.
