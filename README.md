# Gorlitz-SAB

Gorlitz-SAB is a cross-die CHI snoop aggregation bridge for one die-to-die link of a
multi-die server processor. On the near side it merges per-target snoops from this
die's home nodes into vector snoops with a 32-bit target mask and expands the combined
responses that come back. On the far side it fans vector snoops out to this die's 32
core caches and combines their responses into one message with at most one line of
data. A 576-bit bus of the neighbouring I/O bridge passes through it. The block is one
flat level, `gorlitz_sab`, in ASAP7 at 850 MHz, with 24 SRAM macros and three
asynchronous functional clocks plus a scan clock.

![Routed layout](doc/images/gorlitz_sab_routed.png)

*M2 to M9 of the final GDS of run final-12 (`make gds-image`). The supply straps run
on M5 to M9, the pass-through pins line the west and east edges, and the macro rows
stand along the north and south edges. The placement of run place-5 is in
`doc/images/gorlitz_sab_placed.png` and the congestion map of global route run
grt-15 in `doc/images/gorlitz_sab_grt_congestion.png`.*

`signoff run` signs the design off: run signoff-14 on the GDS of run final-12 ends
**SIGNOFF PASS** (29 checks passed; `runs/cts_twelfth.rst`), in both modes at
SS, TT and FF. Worst setup is +29.8 ps (func, SS), worst hold +5.1 ps (shift, FF,
a transmit FIFO read pointer into its synchronizer), static IR drop 1.49% / 1.37%,
and workload power 167.2 mW. The project's own checks pass on final-12 as well, the
clock trees' macro lead included, and `signoff/pending` is empty.

- Run route-5 routes the full design with no router marker
  (`runs/route_fifth.rst`). The ECO then split the one mesh transmit net that
  signoff-4 had found over the 0.32 ns slew limit (76 pins, worst 0.4136 ns),
  and routed again with no marker (run eco-3, final-4, signoff-6). Run eco-4
  repeated it with the clock nets beside the new cells left routed (final-5,
  signoff-7). Run route-7 rebuilt that route from the committed scripts with
  the same result, and eco-5 added the clock tuning below; final-6 is its GDS.
- On a new machine, `make signoff` rebuilt final-6 from an empty build folder
  in 4 hours (runs route-8 to signoff-9, `runs/signoff_fifth.rst`): the
  router's counts, the ECO's lines, the own checks' figures and the sign-off
  figures are those of final-6 and signoff-8, and signoff-9 ends SIGNOFF PASS
  with 29 checks passed.
- The tree step now starts the eight macro clock chains most short of lead at
  a copy of the core clock mux, which skips the mux's load and the trunk stage
  (`flow/scripts/post_cts.tcl`, runs cts-21 to signoff-10,
  `runs/cts_ninth.rst`). `make signoff` built final-8 from it, with setup at
  +30.1 ps against +20.5 ps. Its ECO needed a fourth routed run of the shift
  session, since the router found a scan pin without an access point three
  times, and the ECO now allows up to six.
- The ECO now gives the chains of macro clock pins still short of their lead,
  and the leaf buffers over their early driving flops, buffers of other sizes
  after the flavour tuning (`flow/scripts/clock_size.tcl`), routes them again
  and tunes the flavours once more on the extracted result (runs eco-10 to
  signoff-12, `runs/cts_tenth.rst`). A chain whose leg from feed to tap runs
  mostly on M6 and M7 keeps its buffers, since the router took two such legs
  down to M4 in the first trial. `make signoff` built final-9 from it:
  4 macro clock pins short of 25 ps at FF against 8, the worst by 20.0 ps
  against 16.0 ps, with setup at +30.0 ps and hold at +3.8 ps.
- The hand-off views (GDS, LEF, netlist, SPEF, SDC of both modes, a Liberty
  model of each mode at SS and FF, and the hold-buffer area) are built by
  `make views` and pass their check (`doc/integration.rst`).
- The ECO on the routed design first tunes the clock trees by threshold
  voltage alone (`flow/scripts/clock_eco.tcl`, run eco-5,
  `runs/cts_seventh.rst`): the SL, L and R flavours of a buffer share their
  pins and obstructions, so 210 clock buffers changed flavour without moving
  a wire. Core skew with the macro clock pins went from 92.3 ps (final-5) to
  77.5 ps, and the worst macro clock lead from 2.8 to 7.7 ps at FF.
- The macro clock lead is met (runs eco-15 to signoff-14,
  `runs/cts_twelfth.rst`). Its cause is traced in `runs/cts_eleventh.rst`:
  a far macro's clock leg is wire delay, the same at both corners, so the pin
  is late at FF for its time at SS, while the flops that drive it sit behind
  cell delay alone; the lead is measured at FF and the skew floor at SS. The
  ECO now begins with a session that routes the six vertical last legs,
  from a tap to a macro clock pin, that the router had put on M3 (36.3 ohm a
  micron) again on M5 (19.3) within route guides of its own
  (`flow/scripts/clock_legs.tcl`). Its clock session then moves the four
  short chains at the core trunk onto a second copy of the core clock mux
  (`flow/scripts/clock_size.tcl`, first tried as run eco-14), and the core
  mux's input nets, which the copy joins, keep their route guides, so the
  scan clock net stays on M6 (71.1 um, as on final-9). On final-12 no macro
  clock pin leads by less than 25 ps at FF (worst 26.4 ps against 20.0 ps
  on final-9), and core insertion is 326.9 ps in func and 344.3 ps in shift
  at SS, skew 78.5 ps.

The project's own checks on final-12 pass, the clock trees' included:
insertion and skew meet their limits in every domain and mode (core 326.9 and
344.3 ps at SS in func and shift, skew 78.5 ps with the macro clock pins), and
every macro clock pin leads its earliest driving flop by at least 25 ps at FF
in both modes, the least by 26.4 ps (far tracker `g_macro[0]`). On final-9
4 core pins had been short, the worst by 20.0 ps (`runs/cts_tenth.rst`).
The history before: the chains of the far data buffer and
tracker macros were bound by their 130 um of wire from the core trunk, and their
SL buffers could not get faster; the flops that drive them can get later only until
they meet the domain's latest register (`runs/cts_fifth.rst`,
`runs/cts_seventh.rst`). A routed trial that changed the tree step instead
(runs place-7 to route-6, `runs/cts_sixth.rst`) unbalanced the register tree
and was not adopted. Two ECO trials gave the long feeds and legs a wire rule of
five times the minimum width (runs eco-6 and eco-7, `runs/cts_eighth.rst`). The
first did not route clean. The second routed, but its feeds fell to narrow M2
and M3, and the kit's extraction rules hold one width per layer, so a wide
wire extracts with a narrow wire's resistance. The leads got worse, and
neither trial was adopted. A floorplan trial with rows between the stacked
data buffers, so that their taps stand at the pins, and the north row turned
over left 13 pins short at global route against 11, with 28% more wire (run
grt-17, `runs/cts_eighth.rst`), and was not adopted. A what-if on the rebuilt
database shows that clocking the driving flops later could close 7 of the 11
short pins, but not the 4 worst, whose drivers would then arrive after the
core's latest register and take core skew to 83 to 96 ps
(`runs/signoff_fifth.rst`). The copy of the mux gave those chains 24 ps at
FF before the tree step's feed (runs cts-21 and grt-18): at global route 3
pins were short against 11, and the far data buffers and trackers led by 35
to 45 ps. After the detailed route their chains came out slower, and the
ECO's clock tuning slowed them again to stay within the 80 ps skew at SS, so
on final-8 the far trackers ended at 23.6 and 23.7 ps and data buffer
`g_data[6]` at 19.8 ps, and three short pins stayed on the trunk (receive FIFO
`g_macro[0]` rclk 16.0 ps, data buffers `g_data[7]` 16.3 ps and `g_data[5]`
20.5 ps). Twelve chains on the copy load it so that the far pins lose more
than the new ones gain (run grt-19, `runs/cts_ninth.rst`). The buffer sizes
of the ECO then brought the receive FIFO `g_macro[0]` rclk to 37.3 ps and
the far trackers to 26.5 and 28.5 ps on final-9; the M5 legs and the second
copy of the mux closed the rest (`runs/cts_twelfth.rst`).

## RTL freeze

The RTL is frozen at commit `574a4bc` (the last change under `rtl/`). The
outline that the 54% starting utilization gives, and that every run since
place-8 has used, is fixed with it:

| Item | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 225.558 | 142.830 | 32,216.5 |
| Core | 221.238 | 138.510 | 30,643.7 |

The core is 1.597:1, and 53.9% of it is planned for the 24 macros and the
synthesized cells. A later RTL change needs a reason from a report, a review or
a failing test, named in its commit.

## Targets and measured results

Figures come from the run named beside them (`runs/runs.rst`). A dash means not
measured yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk, link_clk, ring_clk | 1.176, 1.000, 10.0 ns at SS, 0.63 V, 100 C, 5% OCV | setup met in both modes at SS, TT and FF: worst +29.8 ps (func, SS, core reset register into a far tracker entry flag) | signoff-14 |
| Hold | met at SS and FF in both modes | met in both modes at every corner: worst +5.1 ps at FF (shift, transmit FIFO read pointer into its synchronizer), +13.7 ps at SS | signoff-14 |
| Size | about 50,000 cells | 56,986 standard cells and 7,359 um2 at synthesis; 62,587 cells after routing | synth-names, final-12 |
| Outline | rectangle, 1.6:1, 54% starting utilization | die 225.558 x 142.830 um, core 221.238 x 138.510 um (1.597:1), 53.7% starting, 55.8% final | final-12 |
| SLVT share | at most 35% of cells | 15.5% | final-12 |
| Clock skew, insertion | 80 ps, 350 ps per domain in both modes | core 326.9 ps insertion in func and 344.3 ps in shift at SS, skew 78.5 ps with the macro pins (33.9 ps among registers); link 259.1/268.3 ps and 76.9 ps; ring 162.6/184.6 ps and 3.3 ps; every macro clock pin at least 25 ps ahead of its driving flops at FF in both modes, the least by 26.4 ps | final-12 |
| Hold-buffer area | under 10% of standard-cell area | 2.26% (2,020 buffers) | final-12 |
| Static IR drop | 2.5% per rail | 1.49% on VDD and 1.37% on VSS | signoff-14 |
| Slew | at most 0.32 ns | met at every pin in both modes and corners (76 pins over in signoff-4, before the ECO split one mesh transmit net) | signoff-14 |
| Layers | signal M1 to M7, power M8 and M9 | routed on M2 to M7 with no router marker (703,901 um), supply on M5 to M9 | route-9, eco-16, signoff-14 |
| Combiner throughput | 1,000 responses per 1,000 cycles | 1,000 at 1, 2 and 32 targets | bench workload |
| Combiner latency | at most 6 core cycles | 6 (upper bound: measured to the link pins less one link cycle) | bench workload |
| Coverage | 90% of lines and branches | 98.1% lines, 97.0% branches | signoff-8 |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 18 of 20 | signoff-8 |
| Hand-off views | GDS, LEF, Liberty and SDC for both modes, and the hold-buffer area | GDS, LEF, netlist, SPEF, SDC of both modes, Liberty models of both modes at SS and FF, each with one corner loaded; the views check passes | views-7 |
| Scan | 16 chains balanced within one flop | 657 to 658 flops, 2 lockup latches, outputs gated with scan_en; shift simulation passes on the routed netlist (723 bits, 1,382 cycles of 10 ns) | final-12 |

The block is one flat level, so no flat-timing script across a hierarchy is
needed: sign-off times the whole layout at once.

Both Murphi models pass (`make model`: 6.2 million and 0.43 million states, about
3.5 minutes).

## Using the repository

| Command | What it does | Time |
|---|---|---|
| `make ci` | The test command (CI runs it through `.ci/run`): sign-off's lock, design, bench, coverage and mutant checks and the four-state reset simulation, beside synthesis, floorplan, global and detailed placement with the design checks of each SDC, sign-off's early run and the floorplan and scan chain check | 8.5 to 25.6 minutes on this machine (fresh clone, empty HOME; 8.5 minutes for commit 35675c5, 9.0 for 2e4e553 and 9.2 for 42c34a8 and 9.0 for d420770 on an idle machine and 10.5 for 8946c11 beside a detailed route, both on a faster machine, 15.3 minutes for commit 819d246 and 15.6 for b33068c on an idle machine, 19.7 minutes for commit 5c5ebf3 on a new machine beside a detailed route, 25.6 minutes for commit 4e62b4b with a two-minute timing session beside it at the start), 23.4 minutes in an earlier landing's CI run and 39 minutes beside a detailed route, against an aim of 20 minutes |
| `make model` | The two Murphi models (`rumur` from Debian) | about 4 minutes |
| `make place` | Synthesis to detailed placement in `build/flow` | about 15 minutes |
| `make scan`, `make cts`, `make grt` | Scan shift simulation of the placed netlist, clock trees with their macro taps and repair, global route with its repair and the hold repair of each sign-off mode (`flow/scripts/grt_hold.tcl`) | about 4, 20 and 35 minutes |
| `make route`, `make final` | Detailed route; then the ECO, fill, the final report with extraction, and the GDS | about 110 minutes; 30 minutes or more |
| `make signoff` | Every stage to GDS, then `signoff run`, the project's own checks and the hand-off views | 3.3 hours to the GDS and 4.0 hours in all (sign-off run 31 minutes, own checks and views about 15) from an empty build folder in run signoff-9 |
| `make views` | The hand-off views in `build/views/base`: GDS, LEF, netlist, SPEF, each mode's SDC, a Liberty model of each mode at SS and FF (each written with only its own corner loaded) and the hold-buffer area; then their check (`flow/checks/views.py`). `make views-test` shows the check failing on bad copies | about 12 minutes after the GDS |
| `make eco` | ECO on the routed design, now part of `make final`: the clock trees tuned by threshold voltage (`flow/scripts/clock_eco.tcl`, `runs/cts_seventh.rst`); then each sign-off mode in a session that times it as sign-off does; slew and capacitance repair, a split of each net still over the slew limit, and hold repair where a mode misses it, then the detailed route again (`flow/scripts/eco.tcl`, `runs/route_fifth.rst`) | 74 minutes in run eco-5, 44 of them in the detailed route; 80 minutes in run eco-9, whose shift session routed four times |
| `make clock-tree`, `make hold-buffers`, `make vt-mix`, `make utilization`, `make reset-x`, `make scan-shift` | The project's own checks, each on the final database unless told otherwise (`CTS_ODB=`, `OWN_ODB=`, `SCAN_ODB=`) | minutes each |
| `make grt-report`, `make placement-report`, `make layout-image`, `make gds-image`, `make worst-paths`, `make macro-leads` | Slack per mode and corner at global route with the congestion picture, slack after placement, the placed and final layout pictures, the worst paths of the last sign-off run (`runs/worst_paths.rst`, `SIGNOFF_RUN=`), and each macro clock pin's arrivals, lead and clock chain (`runs/cts_fifth.rst`) | minutes each |

`build/` holds every result and is not committed. Each flow stage is redone when the
content of its inputs changes (`flow/scripts/stage.sh`).

The project needs these tools on the machine: `signoff` (the sign-off command, which
judges every check it names; only its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts with the ASAP7 platform
(`/opt/orfs/flow`), OpenROAD, Yosys with its built-in `read_slang`, Verilator, Icarus
Verilog, KLayout's Python module, and `rumur` for the models.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration notes, review table |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the SRAM simulation models |
| `tb/`, `model/ref/` | Top-level bench and its transaction-level reference model |
| `model/murphi/` | Protocol models |
| `flow/` | Constraints by mode, flow settings and Tcl hooks, the project's own check scripts |
| `tests/` | Benches and scripts of the project's own checks: the four-state reset simulation, the scan shift simulation, and the views check's bad copies |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `runs/` | Table of runs and a record of each run that decided something |
