=============
Table of runs
=============

Each row is one flow run of the full design. Slack is at the slow corner in
func. Area is standard-cell area without macros. A dash means the stage was
not reached or the figure was not measured.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-16
     - first synthesis, merge window 16
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 8,166
     - ``synth_merge_entries.rst``
   * - synth-8
     - merge window 8
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 7,358
     - ``synth_merge_entries.rst``
   * - place-16
     - fences for the pass-through stages
     - global placement (detailed placement failed)
     - --
     - --
     - --
     - --
     - --
     - 8,166
     - ``place_first.rst``
   * - place-8
     - merge window 8, pass-through stages placed by script
     - detailed placement
     - +27.1
     - 0
     - -4.8 (before repair)
     - 2.54% of tiles (placer estimate)
     - --
     - 7,358
     - ``place_first.rst``
   * - place-scan
     - core_clk pin north, link_clk south, 16 scan chains stitched after global placement
     - detailed placement
     - +24.7
     - 0
     - -4.2 (before repair)
     - --
     - --
     - 7,358 (synthesis)
     - ``place_first.rst``
   * - cts-1
     - SRAM clock pins on early taps, SLVT trees, hold repair with HB cells
     - clock tree, repaired
     - +5.2 (placement parasitics, flow SDC)
     - 0
     - +10.0 (FF)
     - --
     - --
     - 8,544
     - ``cts_first.rst``
   * - grt-1
     - global route of cts-1, M2 to M7
     - global route (overflow 545, flow stage stopped on GRT-0116)
     - -59.6
     - -2,571.5
     - -28.4 (shift)
     - 545
     - --
     - 8,544
     - ``grt_first.rst``
   * - place-zones
     - pass-through pins and register zones over y = 46 to 94 um
     - detailed placement
     - -10.1
     - -13.7
     - -4.3 (before repair)
     - 0 (global route estimate before the tree)
     - --
     - 7,358 (synthesis)
     - ``grt_second.rst``
   * - cts-2a
     - macro tap buffers at the channel mouths, fed from the tree nets
     - clock tree, repaired
     - +19.3 (placement parasitics, flow SDC)
     - 0
     - +10.0 (FF)
     - --
     - --
     - --
     - ``cts_second.rst``
   * - cts-2
     - a feed buffer at each macro tap's tree point
     - clock tree, repaired
     - +25.8 (placement parasitics, flow SDC)
     - 0
     - +8.7 (FF)
     - --
     - --
     - 8,714
     - ``cts_second.rst``
   * - grt-2
     - global route of cts-2, functional inputs repaired for shift hold
     - global route, repaired
     - +148.9
     - 0
     - -13.9 (shift, FF)
     - 0
     - --
     - --
     - ``grt_second.rst``
   * - route-1
     - detailed route of grt-2
     - detailed route stopped at 20% (DRT-0255, north macro pins off the M4 tracks)
     - --
     - --
     - --
     - 0
     - --
     - --
     - ``grt_second.rst``
   * - place-spread
     - macros on the M4 tracks (routability-driven placement)
     - global route (19 overflow, GRT-0116)
     - --
     - --
     - --
     - 19
     - --
     - --
     - ``route_first.rst``
   * - place-3
     - routability mode off
     - detailed placement
     - --
     - --
     - --
     - --
     - --
     - 8,293 (cells and taps)
     - ``route_first.rst``
   * - cts-4
     - clock tree of place-3, held ports repaired against scan_clk
     - clock tree, repaired
     - +21.1 (placement parasitics, flow SDC)
     - 0
     - +7.8 (FF)
     - --
     - --
     - 8,689
     - ``route_first.rst``
   * - grt-3
     - global route of cts-4, 25% layer adjustment
     - global route (1 overflow, GRT-0116)
     - --
     - --
     - --
     - 1
     - --
     - --
     - ``route_first.rst``
   * - grt-4
     - 20% layer adjustment
     - global route, repaired
     - +129.0
     - 0
     - -23.5 (shift, SS)
     - 0
     - --
     - --
     - ``route_first.rst``
   * - route-2
     - detailed route of grt-4, macro pins on the tracks
     - detailed route (4 markers, M4 spacing at the stacked data buffer macros)
     - --
     - --
     - --
     - 0
     - 4 (router)
     - --
     - ``route_first.rst``
   * - final-1
     - fill, extraction and GDS of route-2
     - GDS
     - +4.1 (sign-off, SS)
     - 0
     - +5.0 (shift, FF)
     - 0
     - 4 (router)
     - 8,705
     - ``route_first.rst``
   * - signoff-1
     - whole sign-off run on final-1, both modes, SS, TT and FF
     - sign-off (not passed)
     - +4.1
     - 0
     - +5.0
     - --
     - 4 (routing check)
     - 8,705
     - ``signoff_first.rst``
   * - ir-exp
     - upper straps at 10.8 um instead of 21.6 um, rebuilt on final-1 and analysed as sign-off does
     - static IR drop only
     - --
     - --
     - --
     - --
     - --
     - --
     - ``power_grid.rst``
   * - grt-5
     - 45% of M2 and 35% of M3 kept from the global router, on cts-4 with the new grid
     - global route
     - --
     - --
     - --
     - 0
     - --
     - --
     - ``grt_third.rst``
   * - place-4
     - macro stack gap, upper straps at 10.8 um, slew margin 20%
     - detailed placement
     - --
     - --
     - --
     - --
     - --
     - --
     - ``cts_third.rst``
   * - cts-5
     - SLVT clock port buffers, so scan_clk reaches the muxes unbuffered
     - clock tree (hold repair failed in detailed placement, DPL-0036)
     - -49.0 (before repair)
     - -784.1
     - -170.4 (before repair)
     - --
     - --
     - --
     - ``cts_third.rst``
   * - cts-6
     - LVT clock port buffers again
     - clock tree (DPL-0036 as in cts-5)
     - -49.1 (before repair)
     - -787.7
     - -138.2 (before repair)
     - --
     - --
     - --
     - ``cts_third.rst``
   * - cts-7
     - stranded hold buffers moved onto their loads
     - clock tree, repaired
     - +26.1 (placement parasitics, flow SDC)
     - 0
     - +2.0 (FF)
     - --
     - --
     - --
     - ``cts_third.rst``
   * - cts-8
     - cts-7 with the SLVT clock port buffers
     - clock tree, repaired (global route stopped for run synth-names)
     - +26.3 (placement parasitics, flow SDC)
     - 0
     - +2.6 (FF)
     - --
     - --
     - --
     - ``cts_third.rst``
   * - eco-1
     - routed-design ECO on route-2: slew and hold repair, incremental route
     - detailed route stopped in its second pass (548 markers after the first)
     - +4.1 (before)
     - 0
     - +6.0 (FF, before)
     - --
     - 548 (router, first pass)
     - --
     - ``eco_first.rst``
   * - synth-names
     - register arrays mapped and state machines kept before synthesis widens or recodes them
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 7,359 (15,454 with macros)
     - commit message
   * - place-5
     - synth-names with the scan outputs gated by scan_en
     - detailed placement, scan shift simulation passed
     - --
     - --
     - --
     - --
     - --
     - --
     - ``cts_third.rst``
   * - cts-9
     - tree of place-5
     - clock tree (setup missed on scan_en to scan_out in the flow SDC)
     - -391.0
     - -6,205.9
     - +7.3 (FF)
     - --
     - --
     - --
     - ``cts_third.rst``
   * - cts-10
     - scan_en to scan_out cut for flow repair
     - clock tree, repaired
     - +20.9 (placement parasitics, flow SDC)
     - 0
     - +7.3 (FF)
     - --
     - --
     - 8,726 (cells and taps)
     - ``cts_third.rst``
   * - grt-6
     - global route of cts-10 with the stock step's repair and the 20% slew margin
     - global route (repair's detailed placement failed, DPL-0036)
     - --
     - --
     - --
     - 0
     - --
     - --
     - ``grt_third.rst``
   * - grt-7
     - grt-6 with no slew margin at global route
     - global route (DPL-0036 on the same far tracker wire buffer)
     - --
     - --
     - --
     - 0
     - --
     - --
     - ``grt_third.rst``
   * - grt-8
     - repair in post_global_route.tcl, stranded cells moved onto their loads
     - global route (DPL-0036 on the same buffer, which stood in a pin channel)
     - --
     - --
     - --
     - 0
     - --
     - --
     - ``grt_third.rst``
   * - grt-9
     - stranded cells moved onto a standard cell, never onto a macro
     - global route (DPL-0036 on the same buffer)
     - --
     - --
     - --
     - 0
     - --
     - --
     - ``grt_third.rst``
   * - grt-10
     - a cell outside every row counts as stranded
     - global route, repaired
     - +2.8 (flow SDC); +159.8 func SS
     - 0
     - +10.0 (flow SDC); -15.2 (shift, FF, make grt-report)
     - 0
     - --
     - --
     - ``grt_third.rst``
   * - route-3
     - detailed route of grt-10
     - detailed route, 0 markers after 7 passes (72 minutes)
     - --
     - --
     - --
     - 0
     - 0 (router)
     - --
     - ``route_third.rst``
   * - final-2
     - fill, extraction and GDS of route-3
     - GDS
     - --
     - --
     - --
     - 0
     - 0 (router)
     - --
     - ``route_third.rst``
   * - signoff-2
     - whole sign-off run on final-2, both modes, SS, TT and FF
     - sign-off (not passed: one shift hold miss of 1.2 ps)
     - +3.4
     - 0
     - -1.2 (shift, FF); +3.5 in func
     - --
     - 0 (routing check)
     - 8,758
     - ``signoff_second.rst``
   * - signoff-3
     - signoff-2 repeated with the open list brought up to date
     - sign-off (SIGNOFF OPEN: slack)
     - +3.4
     - 0
     - -1.2 (shift, FF)
     - --
     - 0 (routing check)
     - 8,758
     - ``signoff_second.rst``
   * - cts-11a
     - taps on tree points, chosen for lead and skew together (placement of final-2)
     - clock tree, no repair
     - --
     - --
     - --
     - --
     - --
     - --
     - ``cts_fourth.rst``
   * - cts-11b
     - cts-11a with RVT and HB chains within 160 um
     - clock tree, stopped in the third round
     - --
     - --
     - --
     - --
     - --
     - --
     - ``cts_fourth.rst``
   * - cts-12
     - core taps on an RVT trunk, link taps on the link mux output
     - clock tree, no repair
     - --
     - --
     - --
     - --
     - --
     - --
     - ``cts_fourth.rst``
   * - place-6
     - scan_clk on the west edge at y = 84 um
     - detailed placement, scan shift simulation
     - --
     - --
     - --
     - --
     - --
     - --
     - ``cts_fourth.rst``
   * - grt-11
     - per-mode hold repair (grt_hold.tcl) tried on the global route of final-2
     - global route, hold repaired
     - +2.8 (func SDC, global route)
     - 0
     - +15.0 (FF, both modes)
     - 0
     - --
     - --
     - ``route_fourth.rst``
   * - cts-13
     - SLVT trunk, direct option, own scan_clk buffer for the core mux (place-6)
     - clock tree, repaired
     - +20.5 (placement parasitics, flow SDC)
     - 0
     - +9.7 (FF)
     - --
     - --
     - --
     - ``cts_fourth.rst``
   * - grt-12
     - global route of cts-13 with the per-mode hold repair
     - global route (incremental route after repair failed, GRT-0232)
     - --
     - --
     - --
     - 1 in 4 gcells (west pins)
     - --
     - --
     - ``route_fourth.rst``
   * - grt-13
     - grt-12 with 15% of M4 and M6 kept back
     - global route, repaired, hold repaired per mode
     - +0.6 (func SDC, global route)
     - 0
     - +15.0 (FF, both modes)
     - 0
     - --
     - 8,940
     - ``route_fourth.rst``
   * - route-4
     - detailed route of grt-13
     - detailed route, stopped during pass 11
     - --
     - --
     - --
     - --
     - 336 (router, after pass 10)
     - --
     - ``route_fourth.rst``
   * - grt-14
     - global route of cts-13, hold repair with 10 ps (func) and 15 ps (shift), M4 and M6 at 20%
     - global route (incremental route after the stage's repair failed, GRT-0232)
     - --
     - --
     - --
     - failed after repair
     - --
     - --
     - ``route_fifth.rst``
   * - grt-14a
     - grt-14 at 15% on M4 and M6, in a separate work tree
     - global route, repaired, hold repaired per mode (1 func, 1,648 shift cells)
     - +0.6 (func SDC, global route)
     - 0
     - +15.0 (FF, shift)
     - 0
     - --
     - --
     - ``route_fifth.rst``
   * - grt-15
     - global route of cts-13, hold repair with 10 ps in both modes, M4 and M6 at 15%
     - global route, repaired, hold repaired per mode (1 func, 2 shift cells)
     - +0.6 (func SDC, global route)
     - 0
     - +10.0 (FF, both modes)
     - 0
     - --
     - --
     - ``route_fifth.rst``
   * - eco-2
     - per-mode hold ECO on the router's result of final-2
     - repair (2 HB cells); detailed route stopped twice on DRT-1231, third attempt stopped
     - +3.4 (func, SS, as signoff-2)
     - 0
     - -1.2 before repair (shift, FF, as signoff-2)
     - --
     - --
     - --
     - ``route_fifth.rst``
   * - route-5
     - detailed route of grt-15
     - detailed route, no marker after pass 5; ECO found nothing to repair
     - +14.7 (func, SS, extracted)
     - 0
     - +2.0 (FF, both modes, extracted)
     - --
     - 0
     - --
     - ``route_fifth.rst``
   * - final-3
     - fill, final report and GDS of route-5
     - GDS
     - +14.7 (signoff-4)
     - 0
     - +2.0 (signoff-4)
     - --
     - 0 (router)
     - 8,772 (signoff-4)
     - ``signoff_third.rst``
   * - signoff-4
     - ``signoff run --record`` on final-3
     - sign-off: 26 passed; slack failed on its stale pending row only; electrical failed (slew, 76 pins at SS)
     - +14.7
     - 0
     - +2.0
     - --
     - drc passed
     - 8,772
     - ``signoff_third.rst``
   * - eco-3
     - slew ECO on route-5's result: split of the one net over the slew limit
     - ECO, detailed route again with no marker (627, 52, 34, 0)
     - +15.0 (func, SS, extracted)
     - 0
     - +2.1 (FF, both modes, extracted)
     - --
     - 0
     - --
     - ``route_fifth.rst``
   * - final-4
     - fill, final report and GDS of eco-3
     - GDS; ``signoff run --only electrical,slack``: every slew item passes
     - +15.0 (signoff, partial)
     - 0
     - +2.1 (signoff, partial)
     - --
     - 0 (router)
     - --
     - ``route_fifth.rst``
   * - signoff-5
     - ``signoff run --record`` on final-4
     - stopped after 17 checks; electrical failed only on its stale pending row
     - +15.0
     - 0
     - +2.1
     - --
     - --
     - --
     - ``signoff_third.rst``
   * - signoff-6
     - ``signoff run --record`` on final-4
     - SIGNOFF PASS: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     - +15.0
     - 0
     - +2.1
     - --
     - drc passed
     - 8,772
     - ``signoff_third.rst``
   * - cts-14
     - second core trunk for the far macros, repeaters every 45 um on the tap wires (place-6, flow variant of its own)
     - stopped in the tree step after the third choice round: worst core lead -8.4 ps at FF (tree step's estimate)
     - --
     - --
     - --
     - --
     - --
     - --
     - ``cts_fifth.rst``
   * - views-1
     - hand-off views of final-4, by hand while ``make views`` was written
     - views written; views check passes
     - +15.0
     - 0
     - +2.1
     - --
     - --
     - 8,772
     - ``signoff_fourth.rst``
   * - eco-4
     - the ECO on route-5 again, with the clock nets beside new cells left routed
     - routed, 660, 49, 28, 0 markers in 47 minutes
     - +15.0
     - 0
     - +2.1
     - --
     - 0
     - 8,772
     - ``signoff_fourth.rst``
   * - final-5
     - fill, final report and GDS of eco-4
     - GDS; own checks pass but the clock tree (core skew 92.3 ps with the macro pins, macro lead 2.8 ps)
     - +15.0
     - 0
     - +2.1
     - --
     - 0
     - 8,772
     - ``signoff_fourth.rst``
   * - views-2
     - ``make views`` on final-5
     - views written; views check passes
     - +15.0
     - 0
     - +2.1
     - --
     - --
     - 8,772
     - ``signoff_fourth.rst``
   * - signoff-7
     - ``signoff run --record`` on final-5
     - SIGNOFF PASS: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     - +15.0
     - 0
     - +2.1
     - --
     - drc passed
     - 8,772
     - ``signoff_fourth.rst``
   * - cts-15
     - north-row macros turned over so that their clock pins face the tap mouths (floorplan to tree step, flow variant of its own)
     - stopped in the tree step's repair: trackers lead by 24.3 to 30.9 ps (3.4 to 16.5 in cts-13), worst core lead 3.6 ps at a data buffer (tree step's estimate)
     - --
     - --
     - --
     - --
     - --
     - --
     - ``cts_fifth.rst``
   * - place-7
     - trial: north-row macros turned over (MX, R180) so that their clock pins face the tap rows
     - placement; scan shift simulation passes
     - --
     - --
     - --
     - --
     - --
     - --
     - ``cts_sixth.rst``
   * - cts-16
     - trial: core taps may start from the core mux output; clock wires estimated as M6
     - stopped in the tree step: the feed buffers on the mux output made the latest core register 411.0 ps at SS (322.3 before)
     - --
     - --
     - --
     - --
     - --
     - --
     - ``cts_sixth.rst``
   * - cts-17
     - trial: leaf step: slower leaf buffers for early driving flops, each swap measured without new parasitics
     - tree step and repair; latest core register 332.8 ps at SS instead of 322.3 (tree replaced)
     - +26.1
     - 0
     - +10.0 (FF)
     - --
     - --
     - --
     - ``cts_sixth.rst``
   * - cts-18
     - trial: leaf step in rounds with parasitics estimated again; option SR (SLVT feed, RVT tap)
     - tree step and repair: 92 of 97 leaves slower, worst core lead 14.7 ps (M6 estimate); a second run of the step in a flow variant gave byte-identical databases
     - +39.7
     - 0
     - +10.0 (FF)
     - --
     - --
     - --
     - ``cts_sixth.rst``
   * - grt-16
     - trial: clock nets that end at buffers routed on M6 and M7
     - global route, repair and hold repair per mode; leaf clock nets stay on M2 and M3; worst core lead 1.9 ps with global-route parasitics
     - +0.9
     - 0
     - +10.1 (FF)
     - 0
     - --
     - --
     - ``cts_sixth.rst``
   * - route-6
     - trial: detailed route of grt-16
     - detailed route, no marker (89 min, 720,664 um); clock check on the routed database: core skew 98.2 ps, 71.6 ps among registers, shift insertion 356.4 ps, worst lead 0.5 ps; ECO stopped, trial not adopted
     - +5.5
     - 0
     - -8.3 (shift, FF, before the ECO)
     - --
     - 0
     - --
     - ``cts_sixth.rst``
   * - cts-19
     - trial: cts-18's scripts with clock wires estimated as M5 again (separate checkout, place-7's placement)
     - tree step and repair, then stopped: 8 core pins lead by less than 25 ps at the tree step (15 for final-5's tree), worst 5.3 ps at ``g_data[6]``
     - +20.8
     - 0
     - +9.8 (FF)
     - --
     - --
     - --
     - ``cts_sixth.rst``
   * - clock-1
     - trial of the routed clock tuning on final-5's database: each early leaf over a short pin as slow as the limits allow
     - 205 cells changed in 358 flavour steps; core skew 78.5 ps, link 76.9 ps; 10 macro pins short, worst lead 7.7 ps
     - +28.2
     - 0
     - +3.0 (FF)
     - --
     - --
     - 8,772
     - ``cts_seventh.rst``
   * - clock-2
     - trial: the moves of a pin that stays short undone
     - 38 cells changed; core skew 78.5 ps; 10 pins short, worst lead 3.8 ps
     - +15.0
     - 0
     - --
     - --
     - --
     - 8,772
     - ``cts_seventh.rst``
   * - clock-3
     - trial: a leaf stops once its driving flops are late enough; short pins keep what they gained
     - 205 cells changed in 341 flavour steps; clock tree check: insertion and skew pass in every domain and mode (core 78.4 ps, link 76.9 ps), lead 7.7 ps at ``g_data[4]``, 10 pins short
     - +20.5
     - 0
     - +3.0 (FF)
     - --
     - --
     - 8,772
     - ``cts_seventh.rst``
   * - route-7
     - final-5's scripts from the floorplan again (the tree step's databases byte for byte those of final-5)
     - detailed route, no marker (83 min, 704,985 um), the same violation counts per iteration as route-5
     - +14.7
     - 0
     - --
     - 0
     - 0
     - 8,772
     - ``cts_seventh.rst``
   * - eco-5
     - the ECO with the clock tuning by threshold voltage (``clock_eco.tcl``), then the shift session's slew split and route
     - 210 clock buffers changed flavour; routed again, no marker (44 min); func needed no repair; core skew 77.6 ps, 11 pins short, worst lead 7.5 ps (step's own figures)
     - +20.5
     - 0
     - +3.0
     - --
     - 0
     - 8,772
     - ``cts_seventh.rst``
   * - final-6
     - fill, final report and GDS of eco-5
     - GDS; own checks pass but the clock tree's macro lead (7.7 ps, 11 pins short); insertion and skew pass in every domain and mode (core 77.5 ps)
     - +20.5
     - 0
     - +3.0
     - --
     - 0
     - 8,772
     - ``cts_seventh.rst``
   * - views-3
     - ``make views`` on final-6
     - views written; views check passes
     - +20.5
     - 0
     - +3.0
     - --
     - --
     - 8,772
     - ``cts_seventh.rst``
   * - signoff-8
     - ``signoff run --record -j 12`` on final-6
     - SIGNOFF PASS: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     - +20.5
     - 0
     - +3.0
     - --
     - drc passed
     - 8,772
     - ``cts_seventh.rst``
   * - eco-6
     - trial ECO on route-7: a wire rule of five times the minimum width on M3 to M7 for the feed and leg of 18 macro clock pins under 30 ps of lead (36 nets), routed in a session of its own
     - failed in the detailed route: 4,482 and 1,331 markers after two passes, then DRT-1231 (a register pin without access 21 um from the trunk); 73 min
     - +14.7
     - 0
     - --
     - --
     - 1,331
     - 8,772
     - ``cts_eighth.rst``
   * - eco-7
     - trial ECO on route-7: the wide rule on 8 feeds (M4 to M7) and 8 legs (M3 to M7) of 12 pins under 25 ps, routed in the shift session
     - routed with no marker (60 min), then stopped: the feeds fell to narrow M2 and M3 and the kit's extraction gives wide wires a narrow wire's resistance; 15 pins short, worst lead -31.8 ps
     - +14.9
     - 0
     - +2.0 (FF, shift)
     - --
     - 0
     - 8,772
     - ``cts_eighth.rst``
   * - grt-17
     - trial: a 5 um gap with rows between the stacked data buffers, the north row turned over, the east register zone and pins from 51 um (separate work tree, six threads)
     - global route, repair and hold repair, then stopped: 13 macro clock pins under 25 ps with global-route parasitics (11 for the baseline rebuild), worst -20.9 ps; wire 28% longer; not adopted
     - +1.9
     - 0
     - +10.0
     - 0
     - --
     - --
     - ``cts_eighth.rst``
   * - route-8
     - final-6's scripts from an empty build folder on a new machine (commit 5c5ebf3, ``make signoff``)
     - detailed route, no marker (79 min, 24.7 GB), the violation counts of route-7 in each pass
     - +14.7
     - 0
     - --
     - 0
     - 0
     - 8,772
     - ``signoff_fifth.rst``
   * - eco-8
     - the ECO of eco-5 on route-8
     - the lines of eco-5; no marker (60 min); core skew 77.6 ps, 11 pins short, worst lead 7.5 ps (step's own figures)
     - +20.5
     - 0
     - +3.0
     - --
     - 0
     - 8,772
     - ``signoff_fifth.rst``
   * - final-7
     - fill, final report and GDS of eco-8
     - GDS; own checks give final-6's figures and pass but the clock tree's macro lead (7.7 ps, 11 pins short); a what-if shows later driving flops could close 7 of the 11 pins and not the 4 worst
     - +20.5
     - 0
     - +3.0
     - --
     - 0
     - 8,772
     - ``signoff_fifth.rst``
   * - views-4
     - ``make views`` on final-7
     - views written; views check passes
     - +20.5
     - 0
     - +3.0
     - --
     - --
     - 8,772
     - ``signoff_fifth.rst``
   * - signoff-9
     - ``signoff run`` on final-7 (in ``make signoff``)
     - SIGNOFF PASS: 29 passed, the figures of signoff-8; not applicable: frozen, antenna, rebuilt, levels, faults
     - +20.5
     - 0
     - +3.0
     - --
     - drc passed
     - 8,772
     - ``signoff_fifth.rst``
   * - cts-20
     - trial: a copy of the core clock mux as a second start point that every macro clock chain may choose (``post_cts.tcl``)
     - tree step and repair, then stopped in global route: most chains took the copy, which started at 96.1 ps at FF against the trunk's 94.2 ps; 19 core macro clock pins short at the tree step, worst -11.2 ps; not adopted
     - +20.5
     - 0
     - +9.4
     - --
     - --
     - --
     - ``cts_ninth.rst``
   * - cts-21
     - the eight chains most short of lead after three rounds from the trunk move to the copy of the core clock mux (commit 8946c11)
     - tree step and repair: the copy starts at 78.9 ps at FF; 10 core macro clock pins short at the tree step, worst 10.3 ps (15 and 3.4 ps for the baseline rebuild)
     - +20.5
     - 0
     - +9.3
     - --
     - --
     - --
     - ``cts_ninth.rst``
   * - grt-18
     - global route of cts-21
     - global route, repair and hold repair: 820,761 um; 3 macro clock pins under 25 ps with global-route parasitics (11 for the baseline rebuild), worst 9.5 ps
     - +6.6
     - 0
     - +10.0
     - 0
     - --
     - --
     - ``cts_ninth.rst``
   * - grt-19
     - trial: up to twelve chains on the copy (separate work tree, six threads)
     - global route, repair and hold repair: 5 macro clock pins under 25 ps with global-route parasitics, worst 9.3 ps; far trackers 23.1 and 28.4 ps against 44.7 and 37.2 ps; not adopted
     - +8.2
     - 0
     - +10.0
     - 0
     - --
     - --
     - ``cts_ninth.rst``
   * - route-9
     - detailed route of grt-18 (``make signoff``, 8 threads)
     - detailed route, no marker after eleven passes (38 min, 24.8 GB), 703,911 um
     - +24.2
     - 0
     - --
     - 0
     - 0
     - --
     - ``cts_ninth.rst``
   * - eco-9
     - the ECO on route-9; the shift session's route stopped on a scan pin with no access point (DRT-1231) three times, the limit then, and the ECO failed; with up to six runs (``eco.tcl``) the fourth routed
     - no marker (80 min); core skew 78.3 ps, 8 macro clock pins short, worst lead 16.2 ps (clock tuning's own figures)
     - +30.1
     - 0
     - +2.9
     - --
     - 0
     - --
     - ``cts_ninth.rst``
   * - final-8
     - fill, final report and GDS of eco-9
     - GDS; own checks pass but the clock tree's macro lead (16.0 ps, 8 pins short: 7 core, 1 link); core insertion 325.1 ps in func and 341.7 ps in shift at SS, skew 78.1 ps; SLVT 15.55%; hold buffers 2.24%
     - +30.1
     - 0
     - +2.9
     - --
     - 0
     - 8,759
     - ``cts_ninth.rst``
   * - views-5
     - ``make views`` on final-8
     - views written; views check passes
     - +30.1
     - 0
     - +2.9
     - --
     - --
     - 8,759
     - ``cts_ninth.rst``
   * - signoff-10
     - ``signoff run`` on final-8 (in ``make signoff``)
     - SIGNOFF PASS: 29 passed, record within 2% of signoff-8's figures; not applicable: frozen, antenna, rebuilt, levels, faults
     - +30.1
     - 0
     - +2.9
     - --
     - drc passed
     - 8,759
     - ``cts_ninth.rst``
   * - signoff-11
     - ``signoff run --record`` on final-8, which wrote ``runs/signoff.csv``
     - SIGNOFF PASS: 28 passed (record not applicable to the run that writes it), the figures of signoff-10
     - +30.1
     - 0
     - +2.9
     - --
     - drc passed
     - 8,759
     - ``cts_ninth.rst``
   * - eco-10
     - the ECO on route-9 with ``clock_size.tcl``: every chain and leaf buffer of the short macro clock pins free to change size, 35 resized and routed again in the clock session
     - stopped in the shift session; after the second flavour pass 3 macro clock pins short, worst lead 13.7 ps (two data buffer legs fell from M6 to M4)
     - +30.0
     - --
     - --
     - --
     - --
     - --
     - ``cts_tenth.rst``
   * - eco-11
     - the ECO on route-9 with ``clock_size.tcl``: chain buffers on legs mostly on M6 and M7 keep their size, two sizing rounds, 72 buffers resized; pins without access point carried to later sessions
     - no marker (145 min; clock session routed on its second run, shift session on its third); 4 macro clock pins short, worst lead 20.0 ps (clock tuning's own figures)
     - +30.0
     - 0
     - +3.8
     - --
     - 0
     - --
     - ``cts_tenth.rst``
   * - final-9
     - fill, final report and GDS of eco-11 (in ``make signoff``)
     - GDS; own checks pass but the clock tree's macro lead (20.0 ps, 4 core pins short); core insertion 325.1 ps in func and 341.7 ps in shift at SS, skew 78.0 ps; SLVT 15.53%; hold buffers 2.27%
     - +30.0
     - 0
     - +3.8
     - --
     - 0
     - 8,754
     - ``cts_tenth.rst``
   * - signoff-12
     - ``signoff run`` on final-9 (in ``make signoff``)
     - SIGNOFF PASS: 29 passed, record within its limits of signoff-11's figures; not applicable: frozen, antenna, rebuilt, levels, faults
     - +30.0
     - 0
     - +3.8
     - --
     - drc passed
     - 8,754
     - ``cts_tenth.rst``
   * - views-6
     - ``make views`` on final-9 (in ``make signoff``)
     - views written; views check passes; the view sessions without input drivers read shift hold -2.4 ps at FF (-2.8 ps on views-5), not analysed
     - +30.0
     - 0
     - +3.8
     - --
     - --
     - 8,754
     - ``cts_tenth.rst``
   * - signoff-13
     - ``signoff run --record`` on final-9, which wrote ``runs/signoff.csv``
     - SIGNOFF PASS: 28 passed (record not applicable to the run that writes it), the figures of signoff-12
     - +30.0
     - 0
     - +3.8
     - --
     - drc passed
     - 8,754
     - ``cts_tenth.rst``
   * - eco-12
     - trial (uncommitted scripts, on a copy of the build folder): the ECO on route-9 with a step ``start`` that moves the eight core chains short of 27 ps from the trunk and the mux copy onto a second copy of the core mux, and with flavour-only changes kept in place and three known pins without access point cleared from the start
     - stopped in its clock session: every copy cell rejected (``g_state[1]`` wclk, which stayed on the lighter trunk, 1.1 ps below the skew floor at R)
     - --
     - --
     - --
     - --
     - --
     - --
     - ``cts_eleventh.rst``
   * - eco-13
     - eco-12 with the start cells stepped to slower flavours and the pins that stay tuned again
     - stopped after its clock session: routed in 19.5 min with no marker; 6 macro clock pins short, worst lead 8.6 ps (estimate: none short, 27.1 ps), since the estimate gave the new copy's clock input an ideal edge; core skew 77.1 ps
     - +30.2
     - --
     - --
     - --
     - 0
     - --
     - ``cts_eleventh.rst``
   * - eco-14
     - trial (work tree of its own, on a copy of the build folder; ``runs/eco-14.patch``): eco-13 with the new copy's clock input given the mux input's wire delay and edge in the estimate, and only the five short chains at the trunk moving (AO22x2 L copy)
     - no marker (86 min; shift session routed on its second run); clock tuning's own figures: no macro clock pin short, worst lead 25.1 ps, core skew 78.4 ps
     - +30.9
     - 0
     - +5.2
     - --
     - 0
     - --
     - ``cts_eleventh.rst``
   * - final-10
     - fill, final report and GDS of eco-14, ``signoff run`` and ``make clock-tree`` on it (in the trial's ``make signoff``; not adopted)
     - SIGNOFF PASS (28 passed; lock not applicable in the work tree); clock tree check: func passes (macro lead 25.1 ps, core insertion 323.6 ps, skew 78.0 ps), shift fails (core insertion 353.0 ps against 350, since the core scan clock net was routed again from M6 to M4; macro lead 24.9 ps)
     - +30.9
     - 0
     - +5.2
     - --
     - drc passed
     - 8,758
     - ``cts_eleventh.rst``
   * - eco-15
     - trial (work tree of its own, on a copy of final-9's build folder): the ECO on route-9 with a first session that routes the six vertical last macro clock legs on M5 instead of M3 within guides of its own (``clock_legs.tcl``), the ``start`` step of eco-14 (four chains from the trunk to an AO22x2 L copy), the route guides of the mux input nets that the copy joins kept, and a fourth pin without access point cleared from the start
     - no marker (74.5 min, no routing session run twice); clock tuning's own figures: no macro clock pin short, worst lead 26.5 ps, core skew 78.4 ps; scan clock net routed as on final-9 (M6 71.1 um)
     - +29.8
     - 0
     - +5.1
     - --
     - 0
     - --
     - ``cts_twelfth.rst``
   * - final-11
     - fill, final report and GDS of eco-15, ``signoff run`` and ``make clock-tree`` on it (in the trial's ``make signoff``, stopped before the other own checks and the views)
     - SIGNOFF PASS (28 passed; lock not applicable in the work tree); clock tree check passes in both modes: macro lead 26.4 ps, core insertion 326.9 ps in func and 344.3 ps in shift at SS, skew 78.5 ps
     - +29.8
     - 0
     - +5.1
     - --
     - drc passed
     - 8,757
     - ``cts_twelfth.rst``
   * - eco-16
     - the ECO of eco-15 from the committed scripts (only comments of ``clock_legs.tcl`` changed), in ``make signoff``
     - no marker (69.3 min); every line of its sessions as in eco-15: no macro clock pin short, worst lead 26.5 ps, core skew 78.4 ps (clock tuning's own figures)
     - +29.8
     - 0
     - +5.1
     - --
     - 0
     - --
     - ``cts_twelfth.rst``
   * - final-12
     - fill, final report and GDS of eco-16 (in ``make signoff``)
     - GDS; every own check passes: clock tree in both modes (macro lead 26.4 ps, core insertion 326.9 ps in func and 344.3 ps in shift at SS, skew 78.5 ps), SLVT 15.54%, hold buffers 2.26%, utilization 55.84% at 1.597:1, scan shift
     - +29.8
     - 0
     - +5.1
     - --
     - 0
     - 8,757
     - ``cts_twelfth.rst``
   * - signoff-14
     - ``signoff run`` on final-12 (in ``make signoff``)
     - SIGNOFF PASS: 29 passed, record within its limits of signoff-13's figures; not applicable: frozen, antenna, rebuilt, levels, faults; IR drop 1.49% / 1.37%
     - +29.8
     - 0
     - +5.1
     - --
     - drc passed
     - 8,757
     - ``cts_twelfth.rst``
   * - views-7
     - ``make views`` on final-12 (in ``make signoff``)
     - views written; views check passes; the view sessions without input drivers read shift hold -3.2 ps at FF at ``pass_in_data[167]`` (an ideal input edge; met in sign-off under the specification's driver)
     - +29.8
     - 0
     - +5.1
     - --
     - --
     - 8,757
     - ``cts_twelfth.rst``
   * - signoff-15
     - ``signoff run --record`` on final-12, which wrote ``runs/signoff.csv``
     - SIGNOFF PASS: 28 passed (record not applicable to the run that writes it), the figures of signoff-14
     - +29.8
     - 0
     - +5.1
     - --
     - drc passed
     - 8,757
     - ``cts_twelfth.rst``
   * - eco-17
     - trial on eco-16's result (scratch folder, ``runs/eco-18.patch``): the shift session alone, with hold repaired to 10 ps at FF
     - 180 hold buffers, 22,643 nets routed again, no marker; func and shift hold 8.5 ps at FF after the route
     - +28.2
     - 0
     - +8.5
     - --
     - 0
     - --
     - ``signoff_sixth.rst``
   * - route-10
     - ``make signoff`` of commit ``0a64a61`` with ``runs/eco-18.patch`` from an empty build folder on a fresh clone (8 threads); the first attempt was killed beside eco-17's route (signal 9, 24.7 GB)
     - detailed route, no marker after eleven passes (38.8 min), the same marker counts as route-9; synthesis to global route in 29 min with route-9's lines
     - +24.2
     - 0
     - --
     - 0
     - 0
     - --
     - ``signoff_sixth.rst``
   * - eco-18
     - the ECO with ``runs/eco-18.patch`` on route-10: hold repaired to 10 ps at FF in each mode that has less; not adopted
     - no marker (124.0 min); first 387 lines as in eco-16; 196 shift and 16 func hold buffers, 28,344 nets routed again; func hold 9.8 ps, shift 5.5 ps at FF
     - +17.9
     - 0
     - +5.5
     - --
     - 0
     - --
     - ``signoff_sixth.rst``
   * - final-13
     - fill, final report and GDS of eco-18 (in ``make signoff``); not adopted
     - GDS; own checks pass but the clock tree check: core skew 81.4 ps at SS against 80 (latest register 329.8 ps against 326.9 on final-12); hold buffers 2.48%
     - +17.9
     - 0
     - +5.5
     - --
     - --
     - 8,777
     - ``signoff_sixth.rst``
   * - signoff-16
     - ``signoff run`` on final-13 (in ``make signoff``)
     - SIGNOFF PASS: 28 passed, lock not applicable in the clone; record passes against final-12's figures; 167.2 mW, 704,230 um
     - +17.9
     - 0
     - +5.5
     - --
     - drc passed
     - 8,777
     - ``signoff_sixth.rst``
   * - views-8
     - ``make views`` on final-13 (in ``make signoff``); not adopted
     - views written; views check passes; the view sessions without input drivers read shift hold -4.6 ps at FF (an ideal input edge)
     - +17.9
     - 0
     - +5.5
     - --
     - --
     - 8,777
     - ``signoff_sixth.rst``
   * - place-17
     - ``make final`` of commit ``8814c7a`` (the RTL of ``runs/port_defects.rst``); stopped in the clock tree step, because the four-state reset simulation could not compile the combiner
     - placement
     - --
     - --
     - --
     - --
     - --
     - --
     - ``port_defects.rst``
   * - place-18
     - synthesis to detailed placement of commit ``03516e4``, the frozen RTL (8 threads)
     - detailed placement; 57,667 cells and 7,500.5 um2 at synthesis; starting utilization 54.23% (8,264.5 um2 of cells after the scan swap); 16 chains of 675 or 676 flops
     - +28.4
     - 0
     - -3.8
     - --
     - --
     - 8,264
     - ``port_defects.rst``
   * - cts-22
     - clock trees, macro taps and repair on place-18
     - clock tree repair: setup +27.2 ps at SS, hold +24.2 ps at SS and +9.5 ps at FF
     - +27.2
     - 0
     - +9.5
     - --
     - --
     - --
     - ``port_defects.rst``
   * - grt-20
     - global route, its repair and the hold repair of each mode on cts-22
     - global route with no overflow; hold +10.0 ps at FF in both modes after the hold repair
     - +5.9
     - 0
     - +10.0
     - 0
     - --
     - --
     - ``port_defects.rst``
   * - route-11
     - detailed route of grt-20
     - no marker (36.9 min, 25.3 GB), 707,704 um
     - +18.0
     - 0
     - --
     - 0
     - 0
     - --
     - ``port_defects.rst``
   * - eco-19
     - the ECO of ``make final`` on route-11
     - no marker (94.3 min): one clock cell added and 34 moved or resized, 26 shift hold buffers and 4,752 nets routed again, no func repair; hold +5.8 ps at FF in both modes
     - +20.6
     - 0
     - +5.8
     - --
     - 0
     - --
     - ``port_defects.rst``
   * - final-14
     - fill, final report and GDS of eco-19
     - GDS; own checks pass: core skew 78.2 ps at SS with the macro pins, worst macro lead 25.2 ps at FF, hold buffers 1.76% (1,565), SLVT 14.95%, 56.23% final utilization; scan shift simulation passes
     - +20.6
     - 0
     - +5.8
     - --
     - --
     - 8,878
     - ``port_defects.rst``
   * - signoff-17
     - ``signoff run --record`` on final-14
     - SIGNOFF PASS: 28 passed; IR drop 1.49% / 1.37%, 169.0 mW, 707,625 um
     - +20.6
     - 0
     - +5.8
     - --
     - drc passed
     - 8,878
     - ``port_defects.rst``
   * - views-9
     - ``make views`` on final-14
     - views written; views check passes; the view sessions without input drivers read shift hold -4.6 ps at FF (an ideal input edge)
     - +20.6
     - 0
     - +5.8
     - --
     - --
     - 8,878
     - ``port_defects.rst``
   * - place-19
     - synthesis to detailed placement of commit ``2f4521f`` (RTL of ``1359249``, the new outline; 8 threads)
     - detailed placement; 54,501 cells and 7,154.5 um2 at synthesis; starting utilization 54.02% (7,892.4 um2 of cells after the scan swap); 16 chains of 653 or 654 flops
     - +55.8
     - 0
     - -4.8
     - --
     - --
     - 7,892
     - ``waiting_order.rst``
   * - cts-23
     - clock trees, macro taps and repair on place-19
     - clock tree repair: setup +24.0 ps at SS, hold +28.1 ps at SS and +10.0 ps at FF
     - +24.0
     - 0
     - +10.0
     - --
     - --
     - --
     - ``waiting_order.rst``
   * - grt-21
     - global route, its repair and the hold repair of each mode on cts-23
     - global route with no overflow (801,777 um); hold +10.0 ps at FF in both modes, no hold repair needed
     - +10.2
     - 0
     - +10.0
     - 0
     - --
     - --
     - ``waiting_order.rst``
   * - route-12
     - detailed route of grt-21
     - no marker (38.5 min, 23.8 GB), 685,985 um
     - +20.0
     - 0
     - --
     - 0
     - 0
     - --
     - ``waiting_order.rst``
   * - eco-20
     - the ECO of ``make final`` on route-12
     - no marker (119.0 min, one clock session again for a pin without access): one clock cell added and 54 moved or resized, 31 shift hold buffers and 4,236 nets routed again, no func repair; hold +5.1 ps at FF in both modes
     - +34.6
     - 0
     - +5.1
     - --
     - 0
     - --
     - ``waiting_order.rst``
   * - final-15
     - fill, final report and GDS of eco-20
     - GDS; own checks pass: core skew 77.5 ps at SS with the macro pins, worst macro lead 26.3 ps at FF, hold buffers 2.13% (1,826), SLVT 14.82%, 56.20% final utilization; scan shift simulation passes
     - +34.6
     - 0
     - +5.1
     - --
     - --
     - 8,546
     - ``waiting_order.rst``
   * - signoff-18
     - ``signoff run --record`` on final-15
     - SIGNOFF PASS: 28 passed; IR drop 1.50% / 1.38%, 168.4 mW, 685,994 um
     - +34.6
     - 0
     - +5.1
     - --
     - drc passed
     - 8,546
     - ``waiting_order.rst``
   * - views-10
     - ``make views`` on final-15
     - views written; views check passes; the view sessions without input drivers read shift hold -0.7 ps at FF (an ideal input edge)
     - +34.6
     - 0
     - +5.1
     - --
     - --
     - 8,546
     - ``waiting_order.rst``
   * - final-16
     - ``make final`` of commit ``4f85555`` from synthesis on a new machine (8 threads), with the RTL and flow inputs of final-15
     - GDS; every stage figure repeats final-15's: grt +10.2 ps and hold +10.0 ps at FF with no overflow, detailed route 35.5 min with no marker, ECO 119 min (31 shift hold buffers, 4,236 nets routed again, one clock session again for a pin without access); own checks pass with final-15's figures
     - +34.6
     - 0
     - +5.1
     - 0
     - 0
     - 8,546
     - ``bench_faults.rst``
   * - signoff-19
     - ``signoff run --record`` on final-16, with the bench that takes the register map and RespErr codes from the interface
     - SIGNOFF PASS: 28 passed; the figures of signoff-18; coverage 99.18% / 98.42%, mutants 27 of 30 and 18 of 20
     - +34.6
     - 0
     - +5.1
     - --
     - drc passed
     - 8,546
     - ``bench_faults.rst``
   * - views-11
     - ``make views`` on final-16
     - views written; views check passes; the figures of views-10 (shift hold -0.7 ps at FF without input drivers)
     - +34.6
     - 0
     - +5.1
     - --
     - --
     - 8,546
     - ``bench_faults.rst``
