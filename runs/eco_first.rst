==============
First ECO run
==============

Run eco-1 tried the routed-design ECO (``make eco``, ``flow/scripts/eco.tcl``)
on the router's result of run route-2, in a flow variant of its own with 4
threads. The database had the 64 slew misses that sign-off found in run
signoff-1.

The first attempt never reached the repair. After reading the flow SDC, the
script called ``at_mean_arrival scan_clk`` again for the held ports, and with
the SDC's exceptions in place OpenSTA spent over 20 minutes printing path
tags (``sta::ExceptionPath::fromThruToString`` under ``Tag::to_string``, seen
with gdb). The script now takes the reference pin that the SDC's own call
chose. The second attempt then ran::

   eco: before slow  setup WNS      4.1 TNS        0.0 hold WNS     25.0 TNS        0.0 ps
   eco: before fast  setup WNS    319.5 TNS        0.0 hold WNS      6.0 TNS        0.0 ps
   [INFO RSZ-0034] Found 25 slew violations.
   [INFO RSZ-0038] Inserted 25 buffers in 23 nets.
   [INFO RSZ-0033] No hold violations found.
   eco: added 25 cells
   eco: moved or resized 2 old cells
   eco: cleared the wires of 26 nets

The repair and the legalization worked. The detailed route did not stay
local, though. Its first pass went over the whole design and took 36
minutes on 4 threads (23.8 GB), and left 548 markers, mostly shorts and
end-of-line spacing on M2 and M3::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Short                0     65      7     61      0     40      0      3
   eolKeepOut           0     48      0     39      0     21      0      3
   Recheck              0     67      0     34      0      5      0      1

The run was stopped 12 minutes into the second pass, to leave the memory to
the detailed route of run route-3. The ECO is therefore still not part of
the chain to the GDS. Slew is repaired before routing instead, with a 20%
margin (``SLEW_MARGIN``), and the ECO stays for misses that a routed run
leaves.
