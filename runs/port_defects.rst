=====================================================
Defects at the ports: RTL change and the new layout
=====================================================

Directed tests at the ports of commit ``ca2ed93`` showed eleven defects
against the interface and the specification: ten in the RTL and one in the
floorplan check. Each RTL defect was mended at its cause, and each got a test
in one of the bench's twelve runs that fails on the RTL of ``ca2ed93`` and
passes on the new RTL. The documents were not changed to fit the RTL. The
RTL freeze moves to the commit of these changes, and the design was laid out
again from synthesis (runs place-18 to views-9 below).

Defects and tests
=================

Each failing line is from the bench of this change run on the RTL of
``ca2ed93``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 20 32

   * - Defect
     - Mend
     - Test (run)
     - On ``ca2ed93``
   * - A receive credit in the cycle in which ``link_tx_active`` falls
     - ``link_port``: the receive grant is gated with the next state, the
       term that loads ``link_tx_active`` and already gated the valid
     - a port monitor in every run; link resets by ``link_enable``,
       ``core_rst_n`` and ``link_rst_n`` while the partner streams
       (link_reset)
     - ``link_rx_credit while link_tx_active is low`` (link_reset at
       7,139 ns, core_reset at 10,643 ns)
   * - Events of the response merged at the core reset edge lost
     - ``response_combiner`` and ``snoop_fanout``: the event flags are reset
       by the power-on reset only
     - a DataCheck error swept from -8 to +8 cycles around the reset, and an
       empty-mask vector snoop at the reset edge (core_reset)
     - ``beat at offset 1, DATACHECK_ERRORS 9 to 9, expected +1``;
       ``PROTOCOL_ERRORS rose by 0 for an empty-mask vector snoop``
   * - Mesh TX direction held in RUN through a core reset after a first beat
     - ``response_expander``: the second beat is offered during the reset,
       and the entry is freed there
     - resets swept around the first beat of a data response, each held 400
       cycles (core_reset)
     - ``mesh_tx_linkactivereq still high 40 cycles into a core reset``;
       ``second beat not sent during the reset``
   * - Single-target vector snoops at 500 per 1,000 cycles once one waited
     - ``snoop_fanout`` and ``far_tracker``: an arrival goes straight to a
       free fan-out in a far tracker read cycle
     - one 16-cycle pause of SNP credits before each rate (workload)
     - ``FIGURE combiner_rsp_per_kcycle 500``
   * - ``link_tx_active`` high for one link cycle during a core reset
     - ``clock_reset`` and ``link_port``: ``core_rst_n`` also passes a
       synchronizer on ``link_clk`` and restarts the clear
     - a port monitor in every run; core resets swept 30 to 38 link cycles
       into a partner's link reset (partner_reset)
     - ``link_tx_active rose 6 link cycles into a core reset`` (offsets 33
       and 34)
   * - No ring forwarding while ``por_n`` holds the ring domain in reset
     - ``register_ring``: the two output registers have no reset
     - three packets under ``por_n`` (power_on)
     - ``with por_n low 0 of 18 ring bytes forwarded``
   * - A ring read of a moving counter mixes two snapshots
     - ``register_ring``: bits 31:8 are copied when byte 2 is sent
     - 68 back-to-back reads of ``PROTOCOL_ERRORS`` while it moves every
       cycle (registers)
     - ``4 of 68 reads of a moving counter out of order``
   * - Near side at one entry per *T* + 4 to *T* + 5 cycles
     - ``response_expander``: a front stage takes the next header with its
       lookup while the current entry issues
     - answers counted over 1,000 cycles at 1 and 2 targets
       (merge_pipeline)
     - 170 answers at 1 target and 336 at 2 (bounds 450 and 900)
   * - 400 and 543 responses per 1,000 cycles with data at 1 and 2 targets
     - ``response_combiner``: the tail parity is held from d1, and the next
       line is read in the d2 cycle
     - rates with data at 1 and 2 targets (workload)
     - 400 and 546 (bounds 490 and 735)
   * - Stale d2 parity with one half never written
     - ``response_combiner``: the first half's parity travels with the
       completion queue entry
     - two beats with DataID 00 from one target (datacheck)
     - ``d2 parity of half 0 fd5babae, expected 6d924cb9``; ``the home got 2
       poisoned beats, expected 1``
   * - Planned utilization compared with a constant
     - ``check_floorplan.py`` sums the floorplan database's cells and macros
     - given ``1_synth.odb`` in place of the floorplan
     - ``planned utilization 51.27%`` fails, as it must

Throughput at the ports, from the bench's own counts:

==========================================  ===========  ========
Case                                        ``ca2ed93``  New RTL
==========================================  ===========  ========
1 target after one SNP credit pause         500          1,000
2 and 32 targets                            1,000        1,000
With data at 1 and 2 targets                400, 546     500, 750
Near side, answers at 1 target              170          484
Near side, answers at 2 targets             336          949
==========================================  ===========  ========

Bench changes beside the tests
==============================

- The reference model forgets the epoch after two link resets with no
  vector snoop of the bridge between, since the epoch is one bit. The
  core_reset run's 22 resets in a row without one failed on this.
- The check that the mesh TX request is raised by the third cycle after a
  core reset now counts from the later of the release and STOP. With the
  reset held 9 cycles the deactivation was still returning credits when it
  ended, and the check sampled the one cycle between STOP and the new
  request, on ``ca2ed93`` too. The DataCheck sweep now holds the reset 4 to
  12 cycles.
- The partner drops flits that the bridge sends in the first 6 link cycles
  after ``por_n`` falls, before the link domain is in reset.
- The workload run also reports the latency at the ports over its 12 clock
  phases.
- Two phases follow the review of the changed plan (design review V4 and
  V5): a core reset at the first SNP of a vector snoop that passed a far
  tracker read (core_reset), and a second copy of a combined response 0 to 7
  link cycles behind the first (partner_reset). Both pass. Each failed on a
  scratch copy of the RTL with its fix taken out (the issue fields cleared at
  a core reset, and the freed-tag compare removed).

Coverage is 99.1% of lines and 98.3% of branches, and the mutant draws catch
27 of 30 and 18 of 20, with the five survivors of ``runs/mutants_first.rst``.

The new layout
==============

``make final`` of commit ``8814c7a`` (place-17) was stopped in the clock tree
step. The four-state reset simulation had failed to compile the new
combiner, because Icarus aborts on a member select of an unpacked array
element::

    rtl/response_combiner.sv:470: assert: ../elab_expr.cc:2677: failed assertion base_index.size()+1 == net->packed_dimensions()

Commit ``03516e4`` names that queue entry, and the head's written halves,
as signals of their own, with the same logic. ``make final`` of it ran from
synthesis on 8 threads (place-18 to final-14), then ``signoff run --record``
(signoff-17) and the project's own checks and views (views-9). The flow
scripts are those of final-12. The constraints bound ``core_rst_n`` by the
link period (1,000 ps) in place of the core period, since it now also feeds
a synchronizer on ``link_clk``.

==============================  ======================  ======================
Figure                          final-12 (``ca2ed93``)  final-14 (``03516e4``)
==============================  ======================  ======================
Cells at synthesis              56,962                  57,667
Starting utilization            53.70%                  54.23%
Setup at global route (SS)      --                      +5.9 ps
Setup, sign-off (func, SS)      +29.8 ps                +20.6 ps
Hold, sign-off (FF)             +5.1 ps (shift)         +5.8 ps (func and shift)
Hold, sign-off (SS)             +13.7 ps                +11.9 ps
Core skew with macro pins (SS)  78.5 ps                 78.2 ps
Core insertion func / shift     326.9 / 344.3 ps        330.7 / 339.8 ps
Worst macro lead (FF)           26.4 ps                 25.2 ps
Hold buffers                    2.26% (2,020)           1.76% (1,565)
SLVT share                      15.54%                  14.95%
Standard-cell area              8,756.9 um2             8,878.1 um2
Final utilization               55.84%                  56.23%
Wire                            703,901 um              707,625 um
Workload power                  167.2 mW                169.0 mW
IR drop VDD / VSS               1.49% / 1.37%           1.49% / 1.37%
Detailed route, ECO             38.8, about 70 min      36.9, 94.3 min
==============================  ======================  ======================

The sign-off run ends::

    SIGNOFF PASS gorlitz_sab: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its worst setup path runs from the combiner's output valid into a
completion queue register, and its worst hold at FF is a scan input of the
fan-out's issue address behind a pass-through register (``runs/worst_paths.rst``).
The ECO repaired shift hold from -2.0 ps with 26 buffers, and func needed
no repair. The views' own sessions without input drivers read shift hold at
FF of -4.6 ps, against -3.2 ps on final-12, met with the specification's
port driver.

The clock tree check passes in both modes, but with less margin than on
final-12: the worst macro lead is 25.2 ps against its floor of 25 ps, from a
data buffer macro to the completion queue flops that drive its address.

Weaknesses left
===============

- A backlog of single-target vector snoops drains at one entry every two
  cycles while the fan-out issues one SNP per cycle. The interface's bound
  of 512 later vector snoops passing a waiting one is derived from that
  schedule and not checked by a test.
- The ring read test catches a mixed read by chance (4 of 68 reads on
  ``ca2ed93``), and no test checks the 10-cycle age of a read.
- The near side's rate for single-target entries with data is not measured.
- ``link_tx_active`` stays low through a core reset only while ``link_clk``
  is faster than ``core_clk``, as the specification states.
