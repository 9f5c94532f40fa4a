====================
Third detailed route
====================

Run route-3 is the detailed route of run grt-10, on 8 threads. It is the
first route of the design with the register names kept through synthesis,
the gated scan outputs, the gap between the stacked data buffer macros, the
upper supply straps at 10.8 um and 45% of M2 and 35% of M3 kept from the
global router.

The router ended with no marker after seven passes, in 72 minutes against
the 138 minutes of run route-2:

====  ===============  ===============  ===============  ===============
Pass  route-2 markers  route-2 time     route-3 markers  route-3 time
====  ===============  ===============  ===============  ===============
0     25,380           23 min 47 s      20,249           18 min 41 s
1     3,572            35 min 47 s      2,469            26 min 7 s
2     2,525            22 min 34 s      1,792            15 min 52 s
3     96               11 min 12 s      111              6 min 28 s
4     25               3 min 14 s       13               1 min 11 s
5     20               --               13               0 min 42 s
6     19               --               0                3 min 9 s
====  ===============  ===============  ===============  ===============

Route-2 went on to pass 63 for its last 4 markers, the M4 spacing
between the abutted data buffer macros; the 0.432 um gap removed them. The
first pass still finds most of its markers on M2 (12,169 of 20,249), but
fewer than before::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0      0    865      0    123      0    145      0     17
   Metal Spacing      129      0    405      0    901      0    310      0     38
   Recheck             17      0   4115      0   2474      0    690      0    191
   Short                0      1   1375     49    300     17    446     19     82
   eolKeepOut           0      0   5409      0    488      0    814      0     90

The routed design has 713,492 um of signal wire and 690,290 vias.
