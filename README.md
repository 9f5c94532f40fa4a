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

*M2 to M9 of the final GDS of run final-1 (`make gds-image`). The supply straps run
on M5 to M9, the pass-through pins line the west and east edges, and the macro rows
stand along the north and south edges. The placement is in
`doc/images/gorlitz_sab_placed.png` and the congestion map of global route in
`doc/images/gorlitz_sab_grt_congestion.png`.*

The design is **not signed off**. This revision takes the full design through scan
insertion, clock trees, global and detailed routing to a GDS (run final-1), and the
whole `signoff run` has run on it in both modes at both corners (run signoff-1,
`runs/signoff_first.rst`). Setup and hold are met in both modes at every corner (worst setup +4.1 ps at SS, worst hold +5.0 ps), and DRC, LVS, equivalence, gate-level simulation and power pass. Static IR drop (3.6%), slew on 64 pins, the register comparison with the RTL, 19 unread inputs, the crossing entries and 4 routing markers remain open, as do the core clock's skew and shift-mode insertion. Workload power is 167.4 mW. Every miss stands in `signoff/pending` with its
figure.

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
| core_clk, link_clk, ring_clk | 1.176, 1.000, 10.0 ns at SS, 0.63 V, 100 C, 5% OCV | setup met in both modes at SS, TT and FF: worst +4.1 ps (func, SS, core reset synchronizer into the combiner) | signoff-1 |
| Hold | met at SS and FF in both modes | met: worst +5.0 ps (shift, FF, held mesh input), +6.6 ps in func at FF | signoff-1 |
| Size | about 50,000 cells | 56,867 standard cells and 7,358 um2 at synthesis; 61,968 cells after routing | synth-8, final-1 |
| Outline | rectangle, 1.6:1, 54% starting utilization | die 225.558 x 142.830 um, core 221.238 x 138.510 um (1.597:1), 53.7% starting, 55.7% final | final-1 |
| SLVT share | at most 35% of cells | 16.4% | final-1 |
| Clock skew, insertion | 80 ps, 350 ps per domain in both modes | core 338.5 ps insertion in func and 399.3 ps in shift at SS, skew 158.0 ps with the macro pins (37.4 ps among registers); link 262.6/314.8 ps and 61.9 ps; ring 169.1/237.9 ps and 4.7 ps; worst macro lead 4.6 ps at FF against 25 ps (core missed) | final-1 |
| Hold-buffer area | under 10% of standard-cell area | 1.96% (1,735 buffers, 170.9 um2) | final-1 |
| Static IR drop | 2.5% per rail | 3.62% on VDD and 3.31% on VSS at the transmit FIFO macros (missed) | signoff-1 |
| Layers | signal M1 to M7, power M8 and M9 | routed on M2 to M7, supply on M5 to M9; 4 M4 spacing markers left at the stacked data buffer macros | route-2 |
| Combiner throughput | 1,000 responses per 1,000 cycles | 1,000 at 1, 2 and 32 targets | bench workload |
| Combiner latency | at most 6 core cycles | 6 (upper bound: measured to the link pins less one link cycle) | bench workload |
| Coverage | 90% of lines and branches | 98.1% lines, 97.0% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 18 of 20 | sign-off mutants |
| Scan | 16 chains balanced within one flop | 658 to 659 flops, 2 lockup latches; shift simulation passes on the routed netlist (724 bits, 1,384 cycles of 10 ns) | final-1 |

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
| `make scan`, `make cts`, `make grt` | Scan shift simulation of the placed netlist, clock trees with their repair, global route with its repair | about 4, 8 and 15 minutes |
| `make route`, `make final` | Detailed route, fill, the final report with extraction, and the GDS | about 140 and 7 minutes |
| `make signoff` | Every stage to GDS, then `signoff run` and the project's own checks | about 3 hours to the GDS, then the sign-off run (over 35 minutes) |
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
