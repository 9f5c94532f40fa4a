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

*M2 to M9 of the final GDS of run final-2 (`make gds-image`). The supply straps run
on M5 to M9, the pass-through pins line the west and east edges, and the macro rows
stand along the north and south edges. The placement of run place-5 is in
`doc/images/gorlitz_sab_placed.png` and the congestion map of global route run
grt-13 in `doc/images/gorlitz_sab_grt_congestion.png`.*

The design is **not signed off**. The last GDS and the last whole sign-off run
come from the flow at commit `38229d7`: run final-2 routes the full design with no
router marker (`runs/route_third.rst`), and run signoff-2 runs `signoff run` on it
in both modes at SS, TT and FF (`runs/signoff_second.rst`). Its repeat (run
signoff-3) ends SIGNOFF OPEN with slack as the only open check: hold is missed in
shift mode at FF by 1.2 ps at one scan input (`scan_in[6]` into the mesh receive
buffer). Setup is met in both modes (worst +3.4 ps, func, SS), and so are static IR
drop, slew, routing, crossings and the register comparison with the RTL. Workload
power is 167.7 mW.

The flow has changed since, and its detailed route has not converged yet:

- Hold is repaired in each sign-off mode after global route
  (`flow/scripts/grt_hold.tcl`, `runs/route_fourth.rst`), with 15 ps to spare at
  FF. On global route run grt-13, both modes meet hold with that margin, and func
  setup at SS reads +0.6 ps.
- The macro clock taps hang on a trunk of their own, and `scan_clk` enters level
  with the core clock mux (`runs/cts_fourth.rst`). At the clock tree stage (run
  cts-13) the latest core register moved from about 345 ps to 326.5 ps at SS, and
  shift mode costs the core 12 ps over func mode instead of 27 ps. The macro lead
  at the far tracker and data buffer macros and at the link FIFOs is still short
  of 25 ps.
- Detailed route run route-4 still had 336 markers after eleven passes, all at
  the pass-through input pins on the west edge, where the global router now
  keeps only 15% of M4 and M6 back. The run was stopped, so the current flow has
  no GDS yet. The figures below are those of final-2 and signoff-2.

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
| core_clk, link_clk, ring_clk | 1.176, 1.000, 10.0 ns at SS, 0.63 V, 100 C, 5% OCV | setup met in both modes at SS, TT and FF: worst +3.4 ps (func, SS, core reset synchronizer into the combiner's merge data) | signoff-2 |
| Hold | met at SS and FF in both modes | func met, worst +3.5 ps at FF; shift missed at FF by 1.2 ps at 1 of 22,777 endpoints (`scan_in[6]` into the mesh receive buffer) | signoff-2 |
| Size | about 50,000 cells | 56,986 standard cells and 7,359 um2 at synthesis; 62,546 cells after routing | synth-names, final-2 |
| Outline | rectangle, 1.6:1, 54% starting utilization | die 225.558 x 142.830 um, core 221.238 x 138.510 um (1.597:1), 53.7% starting, 55.8% final | final-2 |
| SLVT share | at most 35% of cells | 15.8% | final-2 |
| Clock skew, insertion | 80 ps, 350 ps per domain in both modes | core 349.7 ps insertion in func and 370.9 ps in shift at SS, skew 163.0 ps with the macro pins (35.7 ps among registers); link 252.9/262.5 ps and 58.1 ps; ring 161.7/174.8 ps and 4.7 ps; worst macro lead 8.0 ps at FF against 25 ps (core missed). The current flow's tree at the tree stage, with the platform's clock wire model: core 349.4/361.5 ps, skew 87.4 ps with the macro pins | final-2; cts-13 |
| Hold-buffer area | under 10% of standard-cell area | 2.20% (1,968 buffers, 192.4 um2) | final-2 |
| Static IR drop | 2.5% per rail | 1.49% on VDD and 1.37% on VSS, worst at the transmit and receive FIFO macros | signoff-2 |
| Layers | signal M1 to M7, power M8 and M9 | routed on M2 to M7 with no router marker, supply on M5 to M9 | route-3, signoff-2 |
| Combiner throughput | 1,000 responses per 1,000 cycles | 1,000 at 1, 2 and 32 targets | bench workload |
| Combiner latency | at most 6 core cycles | 6 (upper bound: measured to the link pins less one link cycle) | bench workload |
| Coverage | 90% of lines and branches | 98.1% lines, 97.0% branches | signoff-2 |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 18 of 20 | signoff-2 |
| Scan | 16 chains balanced within one flop | 657 to 658 flops, 2 lockup latches, outputs gated with scan_en; shift simulation passes on the routed netlist (723 bits, 1,382 cycles of 10 ns) | final-2 |

The block is one flat level, so no flat-timing script across a hierarchy is
needed: sign-off times the whole layout at once.

Both Murphi models pass (`make model`: 6.2 million and 0.43 million states, about
3.5 minutes).

## Using the repository

| Command | What it does | Time |
|---|---|---|
| `make ci` | The test command (CI runs it through `.ci/run`): sign-off's lock, design, bench, coverage and mutant checks and the four-state reset simulation, beside synthesis, floorplan, global and detailed placement with the design checks of each SDC, sign-off's early run and the floorplan and scan chain check | about 22 minutes |
| `make model` | The two Murphi models (`rumur` from Debian) | about 4 minutes |
| `make place` | Synthesis to detailed placement in `build/flow` | about 15 minutes |
| `make scan`, `make cts`, `make grt` | Scan shift simulation of the placed netlist, clock trees with their macro taps and repair, global route with its repair and the hold repair of each sign-off mode (`flow/scripts/grt_hold.tcl`) | about 4, 20 and 35 minutes |
| `make route`, `make final` | Detailed route, fill, the final report with extraction, and the GDS | about 75 and 7 minutes |
| `make signoff` | Every stage to GDS, then `signoff run` and the project's own checks | about 2.5 hours to the GDS, then the sign-off run (about 40 minutes) |
| `make eco` | ECO on the routed design: slew, capacitance and hold repair in both modes, then an incremental route (`flow/scripts/eco.tcl`). Not part of `make signoff`: its one trial (run eco-1, `runs/eco_first.rst`) repaired 25 slew misses but its detailed route went over the whole design and was stopped | over 40 minutes |
| `make clock-tree`, `make hold-buffers`, `make vt-mix`, `make utilization`, `make reset-x`, `make scan-shift` | The project's own checks, each on the final database unless told otherwise (`CTS_ODB=`, `OWN_ODB=`, `SCAN_ODB=`) | minutes each |
| `make grt-report`, `make placement-report`, `make layout-image`, `make gds-image` | Slack per mode and corner at global route with the congestion picture, slack after placement, and the placed and final layout pictures | minutes each |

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
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `runs/` | Table of runs and a record of each run that decided something |
