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
