=========================
Gorlitz-SAB design review
=========================

The plan of Gorlitz-SAB was reviewed before any design work, with concrete
cases worked step by step through it: area and pins against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. Each finding below has a failing case, and the fix
is part of ``specification.rst``. The last column names the bench run, the
Murphi model or the flow run that covers it. Bench runs are the plusargs of
the top-level bench.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The merge window compares in one cycle and updates in the next. Two
       snoops of one transaction in consecutive cycles open two entries with
       one key, and a hit on an entry that closes on its timer, or whose slot
       is given to a new key, loses its target or lands in another
       transaction's mask.
     - high
     - Each snoop is also compared with the snoop in the update stage and
       with the entry that closes or is allocated in that cycle. An entry
       that a registered hit points at is not closed in that cycle.
     - ``model/murphi/pipeline.m`` (merge window); ``+test=merge_pipeline``
   * - R2
     - The merge stage writes the 1R1W accumulator every cycle, and the
       fan-out also needs a write at allocation. N responses need N + 1
       writes: 500 responses per 1,000 cycles at one target, 970 at 32.
     - high
     - The accumulator is split by writer. Macro 0 (expected count, far
       tracker index, near tag, epoch) is written only by the fan-out, macros
       1 to 3 only by the merge stage, which empties the row with the last
       response. The rows are cleared after power-on.
     - ``+test=workload`` (``combiner_rsp_per_kcycle`` at 1, 2 and 32
       targets); ``model/murphi/pipeline.m``
   * - R3
     - The near tag for the header was only in the far tracker, and every
       north-to-south crossing was registered on both sides of the band. The
       last response reached the transmit FIFO in 7 cycles against 6, and the
       far tracker took an extra read per entry.
     - high
     - The near tag is in accumulator macro 0 and is read with the row. The
       header crosses the band in one register-to-register hop. The far
       tracker is not read at emission.
     - ``+test=workload`` (``combiner_latency_cycles``, with and without
       data); placed timing of the header path
   * - R4
     - One vector snoop targets C3 (SD) and C7 (SC, RetToSrc). C7's data
       arrives first and C7 becomes the owner. C3's PassDirty data is then
       lost, and its PassDirty would need a dataless response, which CHI
       lacks. The owner also got both an RSP and the data response.
     - high
     - The owner is the PassDirty responder if there is one, else the first
       with data. Each half is written by the first beat for it. The owner's
       data response is its only response.
     - ``model/murphi/messages.m``; ``+test=combiner_data``
   * - R5
     - Both writers share one transmit FIFO port. Two- or three-target
       traffic with data in both directions asks for 1.0 to 2.0 writes a
       cycle, and a fixed priority starves one side.
     - medium
     - Round robin at message boundaries. The flit budget per direction and
       the traffic mix of the throughput claim are stated.
     - ``+test=both_directions``
   * - R6
     - A core reset clears the near tracker free list while the partner still
       combines snoop X under near tag 0; snoop Y gets tag 0 and X's late
       response completes Y. A link reset alone drops queued flits whose near
       tracker entries never free, and four such resets use all 256.
     - high
     - A core or link reset of either bridge is a link reset for both. The
       link-reset flit goes first, vector snoops and combined responses carry
       an epoch and old-epoch responses are dropped, open near tracker
       entries get the error response, and far-side state is dropped.
     - ``model/murphi/messages.m``; ``+test=core_reset``,
       ``+test=link_reset``, ``+test=partner_reset``
   * - R7
     - With flits, valid and credits only, a core reset alone lets the bridge
       grant its SNP credits again while the mesh still holds some, and the
       RSP credits that the mesh had granted are lost.
     - high
     - The mesh port runs the CHI link activation handshake in each
       direction, and the adapter port has ``link_tx_active`` and
       ``link_rx_active``.
     - ``+test=core_reset``, ``+test=link_reset`` (credit counts on both
       sides after reactivation)
   * - R8
     - A ring reset alone resets the request toggle, so the core and link
       sides load reset values into the configuration in use. The CRC covered
       only the ring copy, so an upset in a copy in use went unseen.
     - high
     - Four-phase transfers, so a reset on either side creates no write. Each
       domain keeps its own copy and runs the CRC over it. A ring reset
       clears only the packet state.
     - ``+test=ring_reset``, ``+test=registers``; four-state reset
       simulation
   * - R9
     - A DataCheck error or a bit flip in the data buffer had no way out: the
       header was written before the line was read, and the data flits have
       no spare bit.
     - high
     - The line is read and its parity checked before the header is written.
       The header carries one poison bit per half, and the expander sets
       Poison to match.
     - ``+test=datacheck``; ``+test=workload`` (latency with data)
   * - R10
     - The 17 south macros in one row need 217 um without channels and about
       262 um with them, against a 213 um core, with no edge left for the
       adapter pins.
     - medium
     - The data buffer is stacked two high in five columns, the FIFO groups
       stand beside it, and facing pairs share a pin channel (about 195 um).
       The two macros of a column stand 0.432 um apart, because abutted they
       left four M4 spacing markers after detailed routing (run route-2).
     - floorplan check script ``flow/scripts/check_floorplan.py``, the
       first placement run, and the detailed routes (``runs/route_first.rst``,
       ``runs/route_third.rst``)
   * - R11
     - A blockage over the whole band pushes about 6,500 um² of
       cells into the north and south regions, which reach 65 to 75% after
       scan, repair and the clock tree.
     - medium
     - Only the two pass-through flop zones are blocked; the band between
       them takes logic at reduced density. The pins and the two zones span
       the edge between the macro rows (y = 46 to 94 um), because packed
       into the band they overflowed global routing.
     - first placement run (utilization and congestion by region, in
       ``runs/``); ``flow/scripts/check_floorplan.py``; first and second
       global route (``runs/grt_first.rst``, ``runs/grt_second.rst``)
   * - R12
     - The hold budget rested on an early macro clock tap set at SS, which
       shrinks to about half at FF where hold binds. By class the hold
       buffers came to 7.4 to 11.3% against the 10% limit.
     - medium
     - The tap is set at FF (at least 25 ps) and checked at SS against the
       80 ps skew. A per-class hold budget (about 4%) is kept, band register
       pairs are removed, and hold repair may use slower Vt and HB cells.
     - first clock tree run (hold buffers by class) and the hold-buffer area
       check; ``make clock-tree`` (macro lead at FF, skew with the macro
       pins at SS, ``runs/cts_fourth.rst``); sign-off hold at FF. A
       routed trial with the north row turned over and slower leaves for
       the early driving flops unbalanced the register tree and was not
       adopted (``runs/cts_sixth.rst``). The ECO on the routed design now
       tunes the clock buffers by threshold voltage
       (``flow/scripts/clock_eco.tcl``, ``runs/cts_seventh.rst``): on
       final-6 skew with the macro pins meets 80 ps in every domain and
       mode (core 77.5 ps at SS), but the lead is still missed: 11 macro
       clock pins lead by less than 25 ps, the worst by 7.7 ps, while hold
       passes at FF with 2.39% of hold buffers. Two ECO trials with wide
       wires on the long feeds and legs made the leads worse under the
       kit's extraction and were not adopted (``runs/cts_eighth.rst``).
       A trial with rows between the stacked data buffers and the north
       row turned over left 13 pins short at global route and was not
       adopted (run grt-17, ``runs/cts_eighth.rst``). A what-if on the
       rebuilt final-6 shows that later driving flops could close 7 of the
       11 short pins but not the 4 worst, whose drivers would pass the
       core's latest register (``runs/signoff_fifth.rst``). The tree step
       now starts the eight chains most short of lead at a copy of the core
       clock mux, which skips the mux's load and the trunk stage
       (``flow/scripts/post_cts.tcl``, ``runs/cts_ninth.rst``): on final-8
       8 macro clock pins lead by less than 25 ps (7 core, 1 link), the
       worst by 16.0 ps. The ECO now also gives the short pins' chains and
       the leaves over their early driving flops buffers of other sizes
       and routes them again (``flow/scripts/clock_size.tcl``,
       ``runs/cts_tenth.rst``): on final-9 4 core macro clock pins lead by
       less than 25 ps, the worst by 20.0 ps, with skew 78.0 ps, and the
       lead is still missed. The far chains' legs are wire delay, late at FF
       for their time at SS (``runs/cts_eleventh.rst``). An ECO trial that
       starts the trunk's short chains at a second copy of the core mux
       (run eco-14, final-10, not adopted) met the lead in func mode at
       25.1 ps, but broke core insertion in shift (353.0 ps), since the
       core scan clock net was routed again on M4. The ECO now routes the
       macros' vertical last clock legs on M5 instead of M3
       (``flow/scripts/clock_legs.tcl``), moves the trunk's short chains to
       the second copy, and keeps the route guides of the mux input nets
       that the copy joins (``runs/cts_twelfth.rst``): on final-12 the
       lead is met in both modes (worst 26.4 ps at FF), with core skew
       78.5 ps and core insertion 326.9 / 344.3 ps in func / shift at SS.
   * - R13
     - With synchronous reset on every flop, a core reset alone blanks the
       neighbour's pass-through bus.
     - medium
     - The pass-through registers have no reset.
     - ``+test=core_reset`` (two-cycle latency held throughout)

Second review
=============

The second review took six cases through the fixed plan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 30 22

   * - Ref
     - Case
     - Held for the plan
     - Fix
     - Covered by
   * - S1
     - A data response arrives as two DAT beats, possibly apart. Counting
       messages completes an entry at the first beat of its last data
       response, or never.
     - yes
     - Counts are in halves: an RSP adds 2, every DAT beat adds 1 (a dropped
       one too), and the expected count is 2 x targets, 7 bits.
     - ``model/murphi/messages.m``, ``model/murphi/pipeline.m``;
       ``+test=combiner_data``
   * - S2
     - A SnpRespDataPtl owner's byte enables and the per-64-bit Poison had no
       place in the row or on the link, so the home got a full line with
       every byte enabled and lost the poison.
     - yes
     - The row keeps ``poison[1:0]`` and ``partial``. In a partial entry the
       state bits hold the 64 byte enables and ``owner_resp`` holds the
       owner's Resp; the enables cross in d2. An answer other than I from
       another target is a protocol error.
     - ``+test=combiner_data`` (partial data, poison on a half),
       ``+test=datacheck``
   * - S3
     - After a link reset the far side freed its combiner entries, so a late
       mesh response of the old vector snoop merged into a reused entry.
     - yes
     - Entries become draining and are reused only after all their responses
       have arrived. The vector snoop in issue is finished, so its entry gets
       every response that it counts. The draining bits survive a core reset.
     - ``model/murphi/messages.m``; ``+test=link_reset``,
       ``+test=partner_reset``, ``+test=core_reset``
   * - S4
     - A core reset alone cleared the mesh credit counters, the near tracker
       free list and the epoch while homes still had snoops open, so the
       bridge granted credits twice and reused near tags.
     - yes
     - The link layer, free list, epoch, in-flight stages and counters are
       persistent (power-on reset only). The link layer returns its credits
       and completes deactivation, and open entries are answered after
       reactivation.
     - ``+test=core_reset``, ``+test=power_on``; four-state reset simulation
   * - S5
     - A reset of one domain cleared only its own side of a link FIFO, so the
       other side replayed stale flits or lost new ones after the reset.
     - yes
     - Either domain's reset clears both sides of both FIFOs through a
       synchronized request and acknowledge, and the link-reset flit is
       written only after that.
     - ``+test=link_reset``, ``+test=core_reset``; sign-off clock-domain
       crossing check
   * - S6
     - With port delays set against the ideal clock, up to 350 ps of
       insertion delay comes out of the mesh and link output budgets (about
       600 ps), and the top cannot see where the budgets count from.
     - in part
     - The budgets are stated from the mean clock arrival at the port
       registers (``at_mean_arrival``), so insertion delay does not consume
       them. ``integration.rst`` gives the latency per corner from the routed
       run.
     - sign-off timing (port budgets and clock checks), and the hold-buffer
       class report after clock tree synthesis

Design checks against the plan
==============================

The RTL was read against the plan once every unit existed. Each case below
was found there, fixed in the RTL, and has a check that fails on the earlier
RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The far tracker took entries in arrival order, so a vector snoop
       waited whenever the next entry in that order was open, even with 255
       others free. With both bridges loaded, each receive FIFO can then
       hold a vector snoop at its head whose entry needs transmit FIFO space,
       which needs the partner's receive FIFO to drain, which is blocked the
       same way.
     - high
     - Any free entry is taken at once (a pipelined find-first over the
       free set). Waiting vector snoops are served oldest first from a queue
       of macro rows kept apart from the entries, which never waits for an
       entry to be freed.
     - ``+test=both_directions`` loads the path. A unit simulation of the
       fan-out that frees scattered entries failed on the earlier RTL and
       passed on the fix; it is not kept in the repository.

Review of the changes at the ports
==================================

The mends of ``runs/port_defects.rst`` changed the plan in five places: the
expander's front stage, direct issue in a far tracker read cycle, the
combiner's next-line read, the link clock synchronizer of ``core_rst_n``, and
the register read. A review of the changed specification and interface alone
worked cases through them. The RTL already held the fix for V2, V4 and V5, and
the plan now states it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - ``core_rst_n`` falls just after a link edge and just before a core
       edge. The core domain's reset is asserted after 2.35 ns, but the link
       side sees the pin only after 2 ns and ``link_tx_active`` falls at the
       next link edge, up to 3 ns after the pin. The plan said it is low
       throughout the reset.
     - high
     - None in the RTL. No credit is granted once the link side has seen the
       pin, and ``link_tx_active`` cannot rise during the reset while
       ``link_clk`` has the shorter period. The specification states these
       edge counts in "Core reset alone" and "Clocks and modes".
     - ``+test=partner_reset`` (core resets swept into a clear) and the port
       monitors in every run
   * - V2
     - A line whose second half is never written (two beats with DataID 00)
       leaves the parity macro with an older line's parity, so the written
       half is poisoned and counted, and d2 carries the stale parity.
     - high
     - The completion queue keeps ``first_parity``, and the written half is
       checked and sent with it.
     - ``+test=datacheck``
   * - V3
     - A node whose ring domain is in reset forwards packets without
       decrementing the hop, so a packet for a node beyond it is taken one
       node late.
     - high
     - None: the interface requires unchanged forwarding in reset. The
       integration notes tell the ring master to address no node beyond a
       bridge in ring or power-on reset.
     - ``+test=power_on`` and ``+test=ring_reset`` check the forwarding; the
       system rule has no test
   * - V4
     - A vector snoop that went straight to the fan-out in a far tracker read
       cycle has no row in the far tracker. After a core reset in its issue
       the remaining SNPs need its address and opcode.
     - high
     - The issue fields are flops without reset, and the plan now lists them
       with the vector snoop in issue.
     - ``+test=core_reset``: a core reset at the first SNP of a vector snoop
       that passed a far tracker read
   * - V5
     - A faulty partner sends a second combined response for the near tag
       that the expander is answering. Its lookup finds the entry open, so
       the entry would be answered twice and a later reuse of the tag lost.
     - high
     - A tag freed in the cycle of a lookup or of the hand-over to issue
       counts as not open, so the second response is dropped and counted in
       ``PROTOCOL_ERRORS``. The interface has the row.
     - ``+test=partner_reset``: a second copy 0 to 7 link cycles behind the
       first, with and without data
   * - V6
     - The interface's latency at the ports was given as 9.0 to 9.9 ns and
       10.1 to 10.8 ns, although 8.96 ns was measured and a header with data
       leaves one core cycle after one without.
     - low
     - The interface gives the measured extremes with their run and says that
       other phases can add up to about one link cycle.
     - ``+test=workload``
   * - V7
     - The specification's latency bound of 6 core cycles counts to the
       header's write into the transmit FIFO. With data the last data flit
       is written in cycle 8.
     - medium
     - None. The plan reads the bound as the header's write, 4 cycles without
       data and 5 with; the README gives both figures.
     - ``+test=workload``
   * - V8
     - The plan did not describe the next-line read in the d2 cycle, the copy
       of a register read, or the event flags that only power-on resets.
     - low
     - Described in "Completion queue", the register map and "Resets".
     - --
