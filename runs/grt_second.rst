====================================
Second global route and first route
====================================

Pass-through zones
==================

The first global route (``runs/grt_first.rst``) overflowed only around the
two pass-through register zones, where the 576 pins of each edge took every
second M4 and M6 track of the 32 um band and the registers stood five to a
row. In run place-zones the pins and the two zones span the whole edge
between the macro rows, y = 46 to 94 um of the core, and each zone holds
three or four registers a row (``flow/scripts/io_placement.tcl``,
``flow/scripts/pass_zones.tcl``). The partial blockage between the zones
stays on the band. ``make route-estimate`` on the new placement, before the
clock tree, ended with no overflow::

   Total          3841752       1190745           30.99%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 800705 um

The placed design reads -10.1 ps of setup in func mode (ideal clocks,
placement parasitics), on the core reset synchronizer's path through the
mesh port's link state into ``merge_busy``, against +24.7 ps in run
place-scan. The repair after the clock tree took it to +25.8 ps.

Global route (grt-2)
====================

Run grt-2 routed the clock tree of run cts-2 (``runs/cts_second.rst``), with
the functional inputs also repaired for hold down to shift mode's 0 ps
(``flow/scripts/cts_repair.tcl``, 1,779 hold buffers in all). The flow's own
step (``make grt``) ran 30 iterations in 11 minutes and ended clean::

   Total          3841321       1239603           32.27%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 837583 um

Its repair then met setup in the flow SDC (-29.1 ps at the accumulator read
addresses to +1.0 ps, five cells resized) and added 176 hold buffers.
``make grt-report`` read each sign-off mode's SDC with the parasitics of the
route guides, in ps:

=====  ======  =========  =========  ========  ========
Mode   Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS
=====  ======  =========  =========  ========  ========
func   slow    148.9      0          16.6      0
func   fast    362.0      0          -2.8      -10.0
shift  slow    612.0      0          -12.0     -45.8
shift  fast    767.2      0          -13.9     -259.3
=====  ======  =========  =========  ========  ========

The func hold misses are at the write data inputs of data buffer macro
``g_data[6]``. In shift mode they are at the mesh inputs
(``u_mesh_port/u_rx_dat/in_flit[134]``, -13.9 ps) and at the ring outputs
(``ring_out_data[1]``, -10.5 ps). Shift mode times these ports from the
mean scan_clk arrival over all three trees, which is about 11 ps earlier
than the core tree's own mean and 170 ps later than the ring tree's, so the
repair in the flow SDC, against each port's own clock, left them short.
The hold ECO stage (``make eco``) repairs them on the routed design in each
mode's own SDC.

First detailed route (route-1)
==============================

The detailed router stopped 20% through its first pass::

   [ERROR DRT-0255] Maze Route cannot find path of net near_lookup_home\[0\] in worker of routeBox ( 15960 95760 ) ( 19950 99750 ).
   [ERROR DRT-0255] Maze Route cannot find path of net u_response_combiner/state_write_row\[87\] in worker of routeBox ( 167580 119700 ) ( 171570 123690 ).

Eleven such errors, all at pins of the near tracker and of an accumulator
macro, followed 1,000 and more warnings of this kind during pin access::

   [WARNING DRT-0418] Term u_near_tracker/u_entries/u_macro/rd_out[0] has no pins on routing grid

The north row's seven macros stood 30 nm off the M4 tracks (their pin
centres lay 30 nm above a track, on a 48 nm pitch), while the south row's
lay on them. ``flow/scripts/macro_placement.tcl`` now moves each macro by
less than a track towards the core's middle so that its pins sit on the
tracks (y = 98.640 and 107.040 um in place of 98.670 and 107.070 um), and
the flow runs again from the floorplan.

Not checked in this round: detailed routing itself, antennas and extracted
parasitics.
