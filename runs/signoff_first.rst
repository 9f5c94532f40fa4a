======================
First whole sign-off
======================

Run signoff-1 is ``signoff run signoff/gorlitz_sab.toml --record`` on the
database and GDS of run final-1, in both modes (func, shift) at SS, TT and
FF, with the bench's workload for power. Its checks, in the order they
ended:

===========  =========  ==========================================================
Check        Result     Figure or reason
===========  =========  ==========================================================
lock         PASS       the lock's copy is unchanged
size         PASS
design       PASS       14 of 14 items
bench        PASS       18 of 18 items
coverage     PASS       98.1% of lines, 97.0% of branches
placement    PASS       every cell placed and within reach of a tap
grid         PASS       every supply pin reaches the grid
macros       PASS       every macro legal, with its own LEF and model
antenna      PASS       the kit has no antenna rules
parasitics   PASS       one set of RC rules serves SS and FF
corners      PASS
slack        PASS       worst setup +4.1 ps (func, SS), worst hold +5.0 ps (shift, FF)
equiv        PASS       compared with scan_en = 0 and test_mode = 0
lvs          PASS       metal and vias traced to the cells' pins (the kit has no LVS deck)
power        PASS       workload activity on the final netlist
gatesim      PASS       24 of 25 items; the 25th was the stale open row
drc          PASS       the deck ran on 69 of the die's 345 windows
mutants      PASS       27 of 30 and 18 of 20
structure    OPEN       19 unread functional inputs not listed as allowed
crossings    OPEN       209 crossings without a [[crossing]] entry
electrical   OPEN       64 pins over the 0.32 ns slew limit at SS, worst 0.409 ns
ir           OPEN       3.62% drop on VDD, 3.31% on VSS, against 2.5%
routing      OPEN       4 M4 spacing markers at the stacked data buffer macros
rtl          --         not ended when this record was written
clocks       --         not ended when this record was written
sdc          --         not ended when this record was written
constrained  --         not ended when this record was written
exceptions   --         not ended when this record was written
record       --         not ended, so no ``runs/signoff.csv`` yet
===========  =========  ==========================================================

The run's timing audit of shift mode at SS had run for more than 30
minutes on one thread when this record was written, and the checks that
wait for it had not ended. The early run that CI makes on the placed
design passes sdc, constrained and exceptions.

Slack in ns, worst path of each mode and corner:

=====  ======  ======  ======
Mode   Corner  Setup   Hold
=====  ======  ======  ======
func   SS      0.0041  0.0282
func   TT      0.2499  0.0160
func   FF      0.3209  0.0066
shift  SS      0.5498  0.0234
shift  TT      0.6583  0.0143
shift  FF      0.7155  0.0050
=====  ======  ======  ======

The worst setup path runs from the core reset synchronizer's last stage
(``u_clock_reset.core_rst_q``) through the mesh port's link state into the
combiner's ``merge_draining`` and ``merge_busy``. The worst hold paths are
at the held inputs in shift mode (``mesh_rx_dat_flit[305]`` and
``pass_in_data[500]``, +5.0 ps) and on the expander's line data in func
mode (+6.6 ps). The shift-mode misses of the global route reports were met
by the repair at global route.

Several checks failed at first only because ``signoff/pending`` still held
rows from before routing ("nothing fails under the pending row: remove the
row"). Those rows are gone.

What the open items need:

- structure: decide for each unread ``mesh_rx_dat_flit`` bit whether it is a
  field that the bridge does not use, and list those under ``[[allow]]``
  with the field's name, or find why the logic reading it was removed.
- crossings: write the ``[[crossing]]`` entries (reset synchronizers with
  modes = ["func"], two-flop synchronizers, the FIFO pointers and the
  handshake-held data) that the run printed as a starting point.
- electrical: 64 pins in the mesh transmit channel see slow edges; repair
  slew after global route with the sign-off limit of 0.32 ns.
- ir: the drop peaks at the transmit FIFO macros in the south-west, far from
  the M9 supply pins; a denser strap grid over the macro rows, or more M9
  pins, is the next change.
- routing: leave a gap between the stacked data buffer macros, or block M4
  over the end of the lower macro's topmost pin.

Worst paths
===========

From the run's reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``),
in ns:

====================  ====================================  =================================================  =======  ========  ======
Check                 Startpoint                            Endpoint                                           Arrival  Required  Slack
====================  ====================================  =================================================  =======  ========  ======
func SS setup         ``u_clock_reset.core_rst_q``          ``u_response_combiner/merge_draining``             1.4158   1.4199    0.0041
shift SS setup        ``por_n`` (bound 1 ns)                ``u_clock_reset.u_link_por_sync.stage1``           0.4252   0.9750    0.5498
func FF hold          ``u_response_expander/line_data[1]``  ``u_response_expander/line_data[0][247]``          0.2026   0.1961    0.0066
shift FF hold         ``mesh_rx_dat_flit[305]``             ``u_mesh_port/u_rx_dat/in_flit[305]``              0.2629   0.2579    0.0050
====================  ====================================  =================================================  =======  ========  ======
