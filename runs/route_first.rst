==========================
First routed design
==========================

The macros' move onto the M4 tracks (``runs/grt_second.rst``) started the
flow again from the floorplan. Three runs followed before the design could
be routed in detail.

Spread placement (place-spread)
===============================

With the macros 30 nm lower, the global placer's routability mode ended
without reaching its target::

   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO GPL-1005] Routability final weighted congestion: 1.3903

and the legalized design had its cells spread evenly over the core, with
838,000 um of placed wire against 592,000 um in run place-zones. Global
route (grt-3a) then used 50% of the tracks and stopped with 19 overflow
after 30 iterations (GRT-0116), with 1,280,000 um of wire against 838,000
um in run grt-2. ``GPL_ROUTABILITY_DRIVEN = 0`` in ``flow/layout.mk`` keeps
the timing-driven placement and drops the routability mode. The next
placement (place-3) came back to 591,000 um and 54.3% placed utilization,
and the floorplan check passes on it.

The same run showed a fault of the floorplan check's chain trace: it
followed the first buffer on a flop's output net, which can be a
functional load, and stopped after a few buffers on a long hop to
``scan_out``. It failed 13 chains that the shift simulation passed. The
trace now takes a scan input first and follows buffers only where they
lead on to one, and it still fails a copy with the first hop of chain 5
cut.

Clock tree (cts-4)
==================

The tree of place-3 was built as in run cts-2, and its repair also gave the
held functional ports shift mode's 0 ps minimum against the mean scan_clk
arrival. ``make clock-tree`` (placement parasitics) gave:

=====  ======  ======  ===============  ===============  =========  =====  =======
Mode   Domain  Corner  Registers        Macros           Insertion  Skew   Verdict
=====  ======  ======  ===============  ===============  =========  =====  =======
func   core    slow    338.0 to 381.5   206.0 to 339.6   381.5      175.5  FAIL
func   core    fast    230.2 to 270.5   134.7 to 236.4   270.5      135.8  FAIL
func   link    slow    255.4 to 270.4   202.6 to 227.2   270.4      67.8   PASS
func   link    fast    159.7 to 174.3   121.5 to 143.1   174.3      52.8   PASS
func   ring    slow    164.3 to 169.4                    169.4      5.1    PASS
func   ring    fast    100.0 to 105.2                    105.2      5.2    PASS
shift  core    slow    408.2 to 451.8   276.2 to 409.9   451.8      175.5  FAIL
shift  core    fast    284.2 to 324.5   188.7 to 290.4   324.5      135.8  FAIL
shift  link    slow    328.7 to 343.8   276.0 to 300.6   343.8      67.8   PASS
shift  link    fast    219.9 to 234.5   181.7 to 203.3   234.5      52.8   PASS
shift  ring    slow    256.5 to 261.6                    261.6      5.1    PASS
shift  ring    fast    172.9 to 178.1                    178.1      5.2    PASS
=====  ======  ======  ===============  ===============  =========  =====  =======

The worst macro lead is -4.4 ps at FF (``u_data_buffer.g_data[6]`` against
``merge_data[129]``). The repair inserted 1,524 hold buffers, 155.5 um2 or
1.79% of the standard-cell area (``make hold-buffers``)::

   macro inputs          6       0.6   0.01%
   FIFO macro pins       0       0.0   0.00%
   scan shift          360      36.7   0.42%
   mesh inputs         437      44.6   0.51%
   band hops           616      62.9   0.72%
   other               105      10.7   0.12%

Against the plan's budget table (macro inputs 150 um2, scan shift 70, mesh
inputs 40, band hops 0, 260 in all), two classes needed more than planned.
The class named band hops holds the buffers at the pass-through registers'
inputs. The plan gave it none, because in func mode the bus arrives 650 ps
after the clock. In shift mode the same inputs are timed from 0 ps against
scan_clk, and each first-stage register needs about one HB buffer. The
mesh inputs (44.6 um2 against 40) need more for the same reason: shift mode
times them from 0 ps instead of func mode's 30 ps. The total, 155.5 um2,
stays within the plan's 260 um2.

Global route (grt-3 and grt-4)
==============================

Global route of cts-4 with the platform's 25% layer adjustment (grt-3)
ended 30 iterations with one overflow::

   M6              524470        187080           35.67%             1 /  0 /  1
   Total          3841437       1260267           32.81%             1 /  0 /  1
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 17%
   [ERROR GRT-0116] Global routing finished with congestion.

at x = 5.1 um, y = 65 um, an M6 gcell at the west pass-through zone's pins
(capacity 16, usage 17). ``flow/scripts/pre_global_route.tcl`` sets the
adjustment to 20% on M2 to M7. Run grt-4 then routed without overflow in
4.5 minutes, against 11 to 33 minutes at 25%::

   Total          4063813       1209893           29.77%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 816922 um

Its repair met setup in the flow SDC (+3.2 ps) and added 211 hold buffers.
``make grt-report`` read each mode's SDC with the parasitics of the route
guides, in ps:

=====  ======  =========  =========  ========  ========
Mode   Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS
=====  ======  =========  =========  ========  ========
func   slow    129.0      0          12.2      0
func   fast    324.1      0          -3.5      -31.0
shift  slow    623.6      0          -23.5     -68.5
shift  fast    773.3      0          -21.1     -230.1
=====  ======  =========  =========  ========  ========

The func misses are again at the write data of data buffer macro
``g_data[6]``. The shift misses are at mesh inputs whose pins stand over
the accumulator macros on the north edge (``in_flit[305]``, -21.1 ps, and
``in_flit[304]``). The repair after the tree met them with placement
parasitics. Why they lost the margin at global route was not analysed;
the hold ECO (``make eco``) is written for such misses but has not yet run
to the end.

Detailed route (route-2)
========================

The detailed route of grt-4 (``make route``, eight threads) found access to
every macro pin this time and ran without an error. Markers after each
pass::

   pass 0   25,380   (about 22 minutes)
   pass 1    3,572
   pass 2    2,525   (22 minutes)
   pass 3       96
   pass 4       25
   pass 5       20
   pass 6       19
   pass 7       19   (20 seconds)

After pass 2 most markers were end-of-line keep-outs on M2 (834 of 2,525);
the 19 left after pass 7 are 11 metal spacing markers on M1, M3 and M4, 7
end-of-line markers on M2, and one short on M2, with 703,028 um of wire.

The router finished after 64 passes, about 138 minutes after it started,
with four markers left, all M4 spacing at y = 23.76 um::

   violation type: Metal Spacing
	srcs: inst:u_response_combiner/u_data_buffer.g_data\[0\].u_data/u_macro net:u_response_combiner/line_data\[64\]
	bbox = (153.8550, 23.7600) - (153.8790, 23.8080) on Layer M4

That is the line where the upper data buffer macro of each column stands on
the lower one with no gap. The wire to the lower macro's topmost pin
(``line_data[64]``, ``[192]``, ``[320]`` and ``[448]``) comes within the
spacing rule of the upper macro's M4 obstruction. A small gap between the
stacked macros, or a blockage on M4 over that pin's end, removes them.
The antenna check found no violation (ASAP7 has no antenna rules).

Final database (final-1)
========================

``make final`` filled the design, wrote ``6_final.odb`` and the extracted
``6_final.spef``, and merged the GDS in 6.5 minutes. The picture
``doc/images/gorlitz_sab_routed.png`` (``make gds-image``) shows its M2 to
M9 shapes. The project's own checks on it gave:

- ``make utilization``: aspect 1.5973:1, starting utilization 53.70%,
  current 55.67% (PASS).
- ``make vt-mix``: SLVT 16.42% of 61,968 cells (PASS).
- ``make hold-buffers``: 1,735 buffers, 170.9 um2 or 1.96% of the
  standard-cell area (PASS); 694 at the pass-through inputs, 473 on scan
  hops, 451 at mesh inputs, 11 at macro inputs, 106 others.
- ``make scan-shift`` on the routed netlist: 16 chains, 724 pattern bits,
  1,384 cycles of 10 ns, no mismatch (PASS in 241 s).
- ``make clock-tree`` with the extracted parasitics (FAIL on the core
  domain and the macro lead):

=====  ======  ======  ===============  ===============  =========  =====  =======
Mode   Domain  Corner  Registers        Macros           Insertion  Skew   Verdict
=====  ======  ======  ===============  ===============  =========  =====  =======
func   core    slow    301.1 to 338.5   180.5 to 293.4   338.5      158.0  FAIL
func   link    slow    249.8 to 262.6   200.7 to 215.3   262.6      61.9   PASS
func   ring    slow    164.4 to 169.1                    169.1      4.7    PASS
shift  core    slow    362.0 to 399.3   241.3 to 354.2   399.3      158.0  FAIL
shift  link    slow    302.0 to 314.8   252.9 to 267.5   314.8      61.9   PASS
shift  ring    slow    233.2 to 237.9                    237.9      4.7    PASS
=====  ======  ======  ===============  ===============  =========  =====  =======

At the fast corner the core reads 212.2 ps and 104.0 ps of skew in func
mode, 254.8 ps in shift mode; link and ring pass there. Among the core
registers alone the skew is 37.4 ps. The worst macro lead is 4.6 ps at FF
(``u_data_buffer.g_data[6]`` against ``merge_data[128]``), against 25 ps.
With extracted parasitics the core insertion meets 350 ps in func mode;
it misses by 49 ps in shift mode, and the skew misses because of the early
macro taps.
