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

*M2 to M9 of the final GDS of run final-15 (`make gds-image`). The supply straps run
on M5 to M9, the pass-through pins line the west and east edges, and the macro rows
stand along the north and south edges. The placement of run place-5 is in
`doc/images/gorlitz_sab_placed.png` and the congestion map of global route run
grt-15 in `doc/images/gorlitz_sab_grt_congestion.png`.*

`signoff run` signs the design off: run signoff-18 on the GDS of run final-15 ends
**SIGNOFF PASS** (28 checks passed, and the run recorded its figures in
`runs/signoff.csv`), in both modes at SS, TT and FF. Worst setup is +34.6 ps
(func, SS), worst hold +5.1 ps (func and shift, FF, between two completion
queue registers), static IR drop 1.50% / 1.38%, and workload power
168.4 mW. The project's own checks pass on final-15 as well, the clock trees'
macro lead included, and `signoff/pending` is empty. Run final-16 built the
same layout again from commit `4f85555` on a new machine, from the same RTL
and flow inputs, and repeated every stage figure of final-15; its sign-off
run signoff-19, with the bench of `runs/bench_faults.rst`, ends
**SIGNOFF PASS** with the same 28 checks and figures, and its own checks and
views (views-11) pass with final-15's figures.

Final-15 is the layout of the frozen RTL, which serves waiting vector snoops
oldest first so that none is passed by more than 256 that arrived after it
(`runs/waiting_order.rst`), on the outline taken again for that RTL. It was
built from synthesis with the scripts of final-14, the earlier signed-off
layout, which mended ten defects found by directed tests at the ports
(`runs/port_defects.rst`). `runs/closure.rst` follows the block from its
first routed run to final-12, with the trials that were not adopted, and
`runs/runs.rst` lists every run.
The bench takes the register map and the RespErr codes from the interface,
not from the RTL's package; `runs/bench_faults.rst` gives its tests for two
one-line faults that passed it at commit `65196b4`, and the encodings it
still shares with the RTL, where five one-line changes pass every run.
The patches `runs/eco-14.patch` (against commit `8a09d63`) and
`runs/eco-18.patch` (against commit `0a64a61`) hold two ECO trials that were
not adopted. They stay outside the build and CI, and apply with `git apply`
to their commits. The hold margin inside the block is thin for a flat top,
as `doc/integration.rst` explains.

## RTL freeze

The RTL is frozen at commit `1359249`, the last change under `rtl/`, which
serves waiting vector snoops oldest first (`runs/waiting_order.rst`). The
outline is fixed with it:

| Item | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 223.560 | 141.480 | 31,629.3 |
| Core | 219.240 | 137.160 | 30,071.0 |

The core is 1.598:1, 4,060 sites by 508 rows. The 54% counts the netlist
that the floorplan places, after the scan swap and tie cells, with the 24
macros: on place-19, 7,892 um2 of cells and 8,353.3 um2 of macros fill
54.02% of the core. The floorplan check reads the floorplan's database for
this figure and fails outside 53.5% to 54.5%. A later RTL change needs a
reason from a report, a review or a failing test, named in its commit.

## Targets and measured results

Figures come from the run named beside them (`runs/runs.rst`). A dash means not
measured yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk, link_clk, ring_clk | 1.176, 1.000, 10.0 ns at SS, 0.63 V, 100 C, 5% OCV | setup met in both modes at SS, TT and FF: worst +34.6 ps (func, SS, the core reset register into the fan-out's issue address) | signoff-18 |
| Hold | met at SS and FF in both modes | met in both modes at every corner: worst +5.1 ps at FF (func and shift, between two completion queue registers of the combiner), +13.8 ps at SS | signoff-18 |
| Size | about 50,000 cells | 54,501 standard cells and 7,154.5 um2 at synthesis; 60,195 cells after routing | place-19, final-15 |
| Outline | rectangle, 1.6:1, 54% starting utilization | die 223.560 x 141.480 um, core 219.240 x 137.160 um (1.598:1), 54.02% starting, 56.20% final | final-15 |
| SLVT share | at most 35% of cells | 14.82% | final-15 |
| Clock skew, insertion | 80 ps, 350 ps per domain in both modes | core 325.0 ps insertion in func and 343.2 ps in shift at SS, skew 77.5 ps with the macro pins (32.9 ps among registers); link 262.4/279.0 ps and 76.2 ps; ring 164.6/193.5 ps and 4.4 ps; every macro clock pin at least 25 ps ahead of its driving flops at FF in both modes, the least by 26.3 ps | final-15 |
| Hold-buffer area | under 10% of standard-cell area | 2.13% (1,826 buffers) | final-15 |
| Static IR drop | 2.5% per rail | 1.50% on VDD and 1.38% on VSS | signoff-18 |
| Slew | at most 0.32 ns | met at every pin in both modes and corners, the worst 0.287 ns | signoff-18 |
| Layers | signal M1 to M7, power M8 and M9 | routed on M2 to M7 with no router marker (685,994 um), supply on M5 to M9 | route-12, eco-20, signoff-18 |
| Combiner throughput | 1,000 responses per 1,000 cycles | 1,000 at 1, 2 and 32 targets, also after a pause of SNP credits; with data, 500 at 1 target and 750 at 2, the transmit FIFO's limit | bench workload |
| Near side rate | for combined responses without data, one vector snoop every two cycles at 1 target; with data in every one, about one every 6 cycles at 1 target and 6.4 at 2 | without data, 500 answers per 1,000 cycles at 1 target and 1,000 at 2; with data, 167 at 1 target and 313 (156 vector snoops) at 2 | bench merge_pipeline |
| Combiner latency | at most 6 core cycles from the last response at the mesh port to the transmit FIFO write | the header is written 4 core cycles after the last response without data and 5 with data, by the specification's pipeline, and d0 to d2 follow in cycles 6 to 8 (design review V7); at the ports, from the start of the core cycle in which the last response is at the mesh pins to the start of the link cycle in which the header is valid on `link_tx_flit`, less one link cycle, 6.7 to 7.5 core cycles without data and 7.8 to 8.5 with data over 12 clock phases | bench workload |
| Coverage | 90% of lines and branches | 99.2% lines, 98.4% branches | signoff-19 |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 18 of 20 | signoff-19 |
| Hand-off views | GDS, LEF, Liberty and SDC for both modes, and the hold-buffer area | GDS, LEF, netlist, SPEF, SDC of both modes, Liberty models of both modes at SS and FF, each with one corner loaded; the views check passes | views-10 |
| Scan | 16 chains balanced within one flop | 653 to 654 flops, 2 lockup latches, outputs gated with scan_en; shift simulation passes on the routed netlist (719 bits, 1,374 cycles of 10 ns) | final-15 |

The block is one flat level, so no flat-timing script across a hierarchy is
needed: sign-off times the whole layout at once.

Both Murphi models pass (`make model` on commit 2f4521f: 6.2 million and 0.43
million states in 86 and 45 seconds).

## Using the repository

| Command | What it does | Time |
|---|---|---|
| `make ci` | The test command (CI runs it through `.ci/run`): sign-off's lock, design, bench, coverage and mutant checks and the four-state reset simulation, beside synthesis, floorplan, global and detailed placement with the design checks of each SDC, sign-off's early run and the floorplan and scan chain check | 9.5 minutes for commit 4f85555 on a fresh clone with an empty HOME, beside the global route of a `make final`; 11.8 for 2f4521f beside the ECO of eco-20; 10.2 for e7f76a2 beside `make model`; up to 39 beside a detailed route, against an aim of 20 minutes |
| `make model` | The two Murphi models (`rumur` from Debian) | about 4 minutes |
| `make place` | Synthesis to detailed placement in `build/flow` | about 8 minutes (run route-10's rebuild) |
| `make scan`, `make cts`, `make grt` | Scan shift simulation of the placed netlist, clock trees with their macro taps and repair, global route with its repair and the hold repair of each sign-off mode (`flow/scripts/grt_hold.tcl`) | about 2, 9 and 11 minutes (route-10's rebuild) |
| `make route`, `make final` | Detailed route; then the ECO, fill, the final report with extraction, and the GDS | 37 to 39 minutes (route-10 to route-12); then 70 to 119 minutes of ECO (eco-16, eco-19, eco-20) and 6 for fill, report and GDS |
| `make signoff` | Every stage to GDS, then `signoff run`, the project's own checks and the hand-off views | about 3.8 hours from place-19 to views-10: 37 minutes to global route, 39 of detailed route, 119 of ECO and 8 for the GDS, then the sign-off run (20 minutes) beside the own checks and views (about 16) |
| `make views` | The hand-off views in `build/views/base`: GDS, LEF, netlist, SPEF, each mode's SDC, a Liberty model of each mode at SS and FF (each written with only its own corner loaded) and the hold-buffer area; then their check (`flow/checks/views.py`). `make views-test` shows the check failing on bad copies | about 12 minutes after the GDS |
| `make eco` | ECO on the routed design, now part of `make final`: the clock trees tuned by threshold voltage (`flow/scripts/clock_eco.tcl`, `runs/cts_seventh.rst`); then each sign-off mode in a session that times it as sign-off does; slew and capacitance repair, a split of each net still over the slew limit, and hold repair where a mode misses it, then the detailed route again (`flow/scripts/eco.tcl`, `runs/route_fifth.rst`) | 70 to 119 minutes (eco-16, eco-19, eco-20), most of it in the detailed routes of the legs, clock and shift sessions; each route that stops on a pin without access adds about 15 |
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
