=========================
Gorlitz-SAB specification
=========================

Gorlitz-SAB is a cross-die CHI snoop aggregation bridge. One bridge sits between
the mesh of a compute die (north) and one die-to-die adapter (south), and it
works in both directions at once:

- On the near side it merges per-target snoops from this die's home nodes into
  vector snoops for the 32 core caches of one quadrant of the far die, and it
  expands the combined responses that come back into per-target CHI responses.
- On the far side it fans vector snoops from the other die out to this die's
  caches and combines their responses into one message with at most one line
  of data.

A 576-bit bus of the neighbouring I/O bridge passes through the block from west
to east. The block is one flat level, ``gorlitz_sab``, in ASAP7 at 850 MHz, with
about 50,000 cells and 24 SRAM macros. Ports, flit formats, registers and the
outcome of colliding requests are in ``interface.rst``. Figures marked
*estimate* rest on the typical-only SRAM model (the fakeram views) or on the
plan, and have not been measured on a layout.

Units
=====

==========================  ==========  =============  ============================================
Module                      Clock       Storage        Function
==========================  ==========  =============  ============================================
``mesh_port``               core        flops          CHI link layer for SNP, RSP and DAT both
                                                       ways: pin registers, L-credits, link
                                                       activation, receive buffers of 4 flits
``snoop_merge``             core        flops          merge window of ``MERGE_ENTRIES`` (8), 
                                                       closes entries into the near tracker
``near_tracker``            core        1 macro        256 open vector snoops, free list, epoch
``response_expander``       core        flops          per-target responses, error responses
``snoop_fanout``            core        flops          combiner allocation, one SNP per cycle
``far_tracker``             core        2 macros       256 vector snoops received
``response_combiner``       core        13 macros      accumulator read-merge-write, data buffer,
                                                       emission of combined responses
``link_tx``, ``link_rx``    core, link  flops          transmit arbiter, receive demultiplexer,
                                                       link-reset flit, link credits, activation
``link_fifo``               core, link  4 macros each  two-clock FIFO of 64 flits, clear handshake
``register_ring``           ring        flops          ring node, registers, transfers, CRC
``pass_through``            core        1,152 flops    two stages on the 576-bit bus, no reset
``clock_reset``             all         flops          scan clock muxes, reset synchronizers,
                                                       reset status
==========================  ==========  =============  ============================================

Every macro, clock gate, clock mux and synchronizer is instantiated through its
wrapper (``sram_256x64``, ``sram_128x64``, ``regfile_128x64``,
``regfile_64x64``, ``clock_gate``, ``clock_mux``, ``sync_cell``). Common types
and sizes are in ``rtl/gorlitz_pkg.sv``.

Data flow
=========

A home node sends one SNP per target cache. The merge window collects the
snoops of one home transaction (same SrcID, TxnID and line address) and closes
them into one near tracker entry, whose index is the near tag. The vector snoop
(one link flit, with the 32-bit target mask) goes through the transmit FIFO to
the partner bridge.

The partner's ``link_rx`` hands the vector snoop to its fan-out, which records
it in the far tracker, takes a combiner entry, and issues one SNP per set mask
bit, one per cycle, with the combiner entry index as TxnID. Each cache answers
with an RSP (SnpResp) or a data response of two DAT beats. The combiner merges
them into the entry's accumulator row and the entry's data buffer line. When
every half response has arrived it writes one combined response (a header and,
with data, three data flits) into its transmit FIFO.

Back on the near side, the expander looks up the near tag and sends one
response per target of the mask: the data owner gets the data response (two
beats) and every other target one SnpResp. The near tracker entry is then
freed.

Memories
========

=============  ======================  =====  ==============================================
Function       Macro                   Count  Organization
=============  ======================  =====  ==============================================
Near tracker   ``fakeram_256x64``      1      256 x 64, 1RW
Far tracker    ``fakeram_256x64``      2      256 x 128, 1RW, both macros at one address
Accumulator    ``fakeregfile_128x64``  4      128 x 256, 1R1W, both ports on core_clk;
                                              macro 0 written only by the fan-out, macros
                                              1 to 3 only by the merge stage
Data buffer    ``fakeram7_128x64``     9      128 lines x 576 bits, 1RW: 8 data macros
                                              (512 bits) and 1 parity macro (64 bits)
Transmit FIFO  ``fakeregfile_64x64``   4      64 x 256, written on core_clk, read on link_clk
Receive FIFO   ``fakeregfile_64x64``   4      64 x 256, written on link_clk, read on core_clk
=============  ======================  =====  ==============================================

The wrappers are ``sram_256x64``, ``sram_128x64``, ``regfile_128x64`` and
``regfile_64x64``. Every macro's read data is registered and valid after the
edge that sampled the read. Macros are not reset, so every structure keeps its
own valid bits in flops.

Near tracker row
----------------

=========  ======  ==========================================
Bits       Field   Meaning
=========  ======  ==========================================
6:0        home    SrcID of the home node
18:7       txn     the home's TxnID
50:19      mask    targets of the vector snoop
55:51      opcode  snoop opcode
63:56      spare   written as zero
=========  ======  ==========================================

The valid bit of each of the 256 entries is a flop. It is set at allocation and
cleared when the last response for the entry has been handed to the mesh port.

Far tracker row
---------------

A far tracker row holds one waiting vector snoop as received (address, NS,
opcode, near tag, epoch, mask and the RetToSrc target) and, in its top eight
bits, the index of the entry that the vector snoop holds. The bit positions
are the fan-out's own. The valid bit of each entry is a flop. It is set when
the vector snoop takes the entry and cleared when its combiner entry
completes, or at a link reset.

Accumulator row
---------------

The combiner has 128 entries. An entry's index is its accumulator row and its
data buffer line, so the data buffer needs no allocator of its own. Every
response is counted in halves: an RSP adds 2 and every DAT beat adds 1,
including a beat whose data is dropped. The expected count is twice the number
of targets (2 to 64), and the entry is complete when the count received equals
it.

Macro 0 (allocation) is written once by the fan-out when it takes the entry.

=========  ================  ==================================================
Bits       Field             Meaning
=========  ================  ==================================================
6:0        expected          2 x targets of the vector snoop
14:7       far_index         far tracker entry, freed at emission
22:15      near_tag          near tag of the vector snoop, copied to the header
23         epoch             epoch of the vector snoop, copied to the header
63:24      spare             written as zero
=========  ================  ==================================================

Macros 1 and 2 hold 32 per-target slots of 4 bits, ``{responded, Resp[2:0]}``.
Slot *i* is at bits 4\ *i* + 3 to 4\ *i* of the 128-bit state field, whose low
64 bits are macro 1 and whose high 64 bits are macro 2. The state field is
copied unchanged into the header's ``states`` field.

Macro 3 holds the rest of the entry's state.

=========  ================  ==================================================
Bits       Field             Meaning
=========  ================  ==================================================
6:0        halves_received   half responses counted so far
7          owner_valid       a data owner has been chosen
12:8       owner             target index of the data owner
15:13      owner_resp        the owner's Resp, kept apart from its slot
17:16      half_written      bit *h* set once half *h* of the line is written
19:18      poison            bit *h* set when half *h* is poisoned
20         partial           the owner answered SnpRespDataPtl
22:21      resp_err          highest RespErr of the entry's responses
54:23      first_parity      byte parity of the first half written
63:55      spare             written as zero
=========  ================  ==================================================

The merge stage writes macros 1 to 3 on every response, and writes them to all
zeros with the entry's last response, so a free row is always empty. After
power-on reset the merge stage clears all 128 rows, one a cycle, before the
fan-out may take an entry and before the combiner takes a response. A core
reset does not clear the rows.

Byte-enable overlay
-------------------

A SnpRespDataPtl responder is the owner of its entry, and every other target
must answer I. The first SnpRespDataPtl beat sets ``partial``, takes ownership,
and from then on the 128-bit state field holds the 64 byte enables instead of
slots: the enables of half 0 in bits 31:0, those of half 1 in bits 63:32, and
zeros in bits 127:64. Each SnpRespDataPtl beat writes the 32 enables of its
half. The owner's Resp is kept in ``owner_resp``. In a partial entry, a
response from another target with a Resp other than I is a protocol error, and
so is an earlier recorded state other than I when the entry turns partial.
Turning partial counts one in ``PROTOCOL_ERRORS``, however many earlier states
were other than I, and each later answer other than I counts one. Neither
changes anything else.

Data buffer
-----------

Line *n* of the data buffer is address *n* of all nine macros. Data macros 0 to
3 hold half 0 (bytes 0 to 31, DataID 00) and macros 4 to 7 hold half 1 (bytes
32 to 63, DataID 10). The parity macro holds the byte parity of half 0 in bits
31:0 and of half 1 in bits 63:32. The macros have no write mask, and the two
beats of a line may arrive apart and interleaved with other responses, so:

- Every valid copy of a line holds the same value. Half *h* is written by the
  first beat for half *h* to arrive, from any responder, into its four data
  macros. Later beats for that half are counted and their Resp is merged, but
  their data is dropped.
- The parity macro is written once, in the same access as the second half,
  with the second half's parity and the first half's parity read back from the
  accumulator row (``first_parity``). A line whose second half is never
  written leaves the parity macro as it was, so the completion queue also
  keeps ``first_parity``, and the written half is checked and sent with it.
- The stored parity is computed from the data as it arrived. A beat whose
  DataCheck differs from its data is counted in ``DATACHECK_ERRORS`` and
  poisons the half that it writes.

Snoop merge window
==================

The window holds ``MERGE_ENTRIES`` entries. The RTL works at any value from 8
to 20, and the block is built with 8: the first synthesis at 16 gave about
62,400 standard cells, each entry costs about 600, and 8 comes nearest the
planned 50,000 (``runs/`` records the count). An entry holds the key (home SrcID, TxnID and line address), the opcode
and NS of its first snoop, the 32-bit target mask, the RetToSrc target, a timer
and its age rank. The target index of a snoop is TgtID[4:0]. A snoop whose
TgtID[6:5] differs from ``far_quadrant`` is counted as a protocol error and
dropped.

A snoop moves through two stages:

1. Compare. The snoop's key (65 bits) is compared with every valid entry, and
   with the snoop in the update stage. The result is registered as a one-hot
   hit vector.
2. Update. On a hit the target bit is ORed into the hit entry's mask. Without a
   hit the snoop allocates the lowest free entry, with its timer loaded from
   ``MERGE_TIMEOUT``. When the window is full and the snoop hits nothing, it
   waits in the update stage, and the oldest entry is closed to make room.

The first snoop with RetToSrc sets the entry's RetToSrc target, and later
RetToSrc bits of that entry are ignored. A snoop whose target bit is already
set in its entry is counted as a protocol error and changes nothing.

An entry closes when its mask holds all 32 targets, when its timer has counted
down to zero, or when it is the oldest entry and a snoop waits for room. With
``merge_enable`` at 0 every snoop takes an entry of its own that matches no
later snoop and closes at once. One entry closes per cycle at most. The choice
is registered one cycle ahead, and among several due entries the lowest index
goes first. Closing writes the entry into the free near tracker entry named by
the tracker's candidate tag and loads the vector snoop into the output
register. An entry closes only into an empty output register, and the register
is not offered to ``link_tx`` while ``link_down`` is high, so closing stops
while the link is down. Without a free near tracker entry the window takes no
snoops, and the mesh port holds the SNP credits.

Compare and update hazards
--------------------------

Compare and update are one cycle apart, so three cases need forwarding
(design review R1):

- Two snoops of one key in consecutive cycles. The second is compared in the
  cycle in which the first updates or allocates. Its key is compared with the
  update stage's key as well, and a match sends it to the entry that the first
  snoop updates or allocates, so one key never opens two entries.
- A hit on an entry that closes in the compare cycle. The closing entry is left
  out of the compare, and the snoop opens a new entry with the same key. The
  home then gets its responses from two vector snoops.
- A hit on an entry that is chosen to close in the update cycle. An entry that
  a registered hit points at is not closed in that cycle. Its close is retried
  in the next cycle, after the mask holds the new target.

A slot that is freed by a close and reallocated in the next cycle cannot be the
target of a stale hit, because a hit is always registered in the cycle before
it is used and closing entries are excluded from it.

Near tracker and response expander
==================================

The near tracker keeps one free tag ready as its candidate, found by a two-stage
search over the 256 valid bits. The merge window closes an entry only when a
candidate exists.

The expander answers one combined response at a time from ``link_rx``, and
takes the next one, with its near tracker lookup, into a front stage while it
answers the current one. A combined response whose epoch differs from the current epoch is dropped with
its data flits and counted in ``OLD_EPOCH_DROPS``, and one for a near tag that
is not open is dropped and counted in ``PROTOCOL_ERRORS``. Otherwise the
expander reads the near tracker entry (one lookup) and sends one response per
set mask bit in ascending target order, one per cycle:

- The owner (``has_data`` and ``owner_valid`` and target = ``owner``) gets
  SnpRespData, or SnpRespDataPtl when ``partial`` is set, with Resp =
  ``owner_resp``, in two beats (DataID 00 then 10). The data is d0 and d1,
  DataCheck is recomputed from that data, and BE is all ones or the tail's
  enables. The four Poison bits of a beat are all set when the header's
  poison bit for that half is set, or when the half differs from the parity
  in d2 (an error on the link).
- Every other target gets one SnpResp. Its Resp is the target's slot, or I
  when ``partial`` is set.
- Every response carries the header's ``resp_err`` as RespErr, SrcID =
  {``far_quadrant``, target}, TgtID = home and TxnID = the home's TxnID.

The expander keeps the entry that it is answering and its remaining mask in
persistent flops (reset by power-on only). A target leaves the remaining mask
when its response has been taken by the mesh port. When the last target is
answered, the near tracker entry is freed.

Error responses at a link reset
-------------------------------

At the start of a link reset (``link_reset_start``), and once when a core reset
ends, the near side:

1. toggles the epoch (persistent, reset to 0 by power-on only);
2. drops the vector snoop waiting in the merge window's output register, and
   a combined response that the expander has not started to answer;
3. holds near tracker allocation, so that the merge window closes nothing,
   until step 4 has finished;
4. finishes the entry that the expander has started to answer, and then
   answers every other open near tracker entry, in ascending tag order, with
   one SnpResp per target: Resp = I, RespErr = NDERR (11), SrcID = that
   target's node ID, TgtID = home, TxnID = the home's TxnID. Each entry is
   freed after its last response.

Every target of an open entry is answered exactly once. After a core reset the
remaining targets of the entry that was being answered may get the error
response instead of their normal response.

The error responses go out only while the mesh TX direction is in RUN, so after
a core reset they follow the reactivation of that direction.

Fan-out and far tracker
=======================

The fan-out gives every vector snoop that arrives a free far tracker entry,
whichever it is. The far tracker keeps the next free entry ready from a
search over its 256 valid bits. An arrival waits while every entry is in use,
for one cycle while the far tracker reads a waiting entry (unless it goes
straight to the fan-out, as below), and for one cycle after
a write that leaves free entries in only one group of 16 entries. Because the
partner's near tracker limits it to 256 vector snoops in flight, an entry is
always free, and a vector snoop that waits for a combiner entry never blocks a
combined response behind it in the receive FIFO. A vector snoop with an empty
mask is a protocol error and is dropped.

A vector snoop that the fan-out does not take in the cycle it arrives waits
in a queue in arrival order, which the far tracker's macros hold apart from
the entries: each row carries its vector snoop and its entry's index. The
fan-out takes waiting vector snoops oldest first. Only older vector snoops
are read ahead of a waiting one, at most 255, and each read can come with
one arrival that goes straight to the fan-out, so no waiting vector snoop is
passed by more than 256 that arrived after it. It takes one when a combiner
entry is free and the
accumulator clear after power-on has finished. It writes
accumulator macro 0 of the lowest free entry, marks the entry in use, and then
issues one SNP per set mask bit in ascending target order, one per cycle, while
the mesh TX direction is in RUN:

- TgtID = {``local_quadrant``, target}, SrcID = ``bridge_node_id``,
  TxnID = the combiner entry index, zero-extended to 12 bits;
- opcode, address and NS from the vector snoop;
- RetToSrc = 1 only for the vector snoop's RetToSrc target.

When no vector snoop is waiting, the fan-out is free and a combiner entry is
free, an arriving vector snoop goes straight to the fan-out in the cycle it is
written into the far tracker, so the fan-out does not read it back. In a cycle
in which the far tracker reads a waiting entry, an arrival also goes straight
to a free fan-out. It then takes a far tracker entry without a macro write,
and the arrival register takes no new vector snoop in that cycle. The read
data is issued in the next cycle.

The vector snoop in issue (its entry, remaining mask, address, opcode, NS and
RetToSrc target) is held in flops that a core reset leaves as they are, and
its valid bit is reset by power-on only. Its combiner entry already expects a response from every
target of the mask, so at a link reset, and after a core reset, the fan-out
finishes issuing it and the entry drains. Vector snoops that have not started
are dropped with their far tracker entries at a link reset.

Response combiner
=================

Merge rules
-----------

The combiner takes one response per cycle from RSP or DAT, alternating when
both are ready. The entry index is TxnID[6:0] and the target index is
SrcID[4:0]. A response whose TxnID[11:7] is not zero is a protocol error and
is dropped. TgtID is not checked. For an entry in use the merge does the
following:

- Count. RSP adds 2, a DAT beat adds 1.
- State. The target's slot becomes {1, Resp} (not in a partial entry).
- RespErr. ``resp_err`` keeps the highest RespErr seen (NDERR over DERR over
  OK).
- Owner. The first DAT beat of the entry makes its responder the owner. A later
  beat whose Resp has PassDirty takes ownership from an owner without
  PassDirty. A SnpRespDataPtl beat always takes ownership and sets
  ``partial``. ``owner_resp`` follows the owner's Resp.
- Data. A DAT beat for half *h* = DataID[1] with ``half_written[h]`` clear
  writes the half, sets ``half_written[h]``, and sets ``poison[h]`` to the OR of
  its four Poison bits and its DataCheck error. The first half written also
  stores its parity in ``first_parity``. DataID[0] is not checked.
- Completion. When the count reaches ``expected``, the row is written back as
  zeros and the completed entry enters the completion queue.

An entry leaves the completion queue when its combined response has been
handed to ``link_tx``. It is then freed, and its far tracker entry is freed
with it.

An entry that is draining merges its responses in the same way, but writes no
data, and each of its responses (each RSP and each DAT beat) is counted in
``LATE_RESPONSES``. A response for an entry that is not in use is counted in
the same way and dropped. A draining entry that completes passes through the
completion queue without a combined response and is freed without freeing a
far tracker entry.

Header fields
-------------

=============  ================================================================
Field          Value
=============  ================================================================
kind           3 (combined response)
epoch          from macro 0
near_tag       from macro 0
has_data       ``owner_valid``, that is, a DAT beat was merged
partial        ``partial``
poison         with data: ``poison``, ORed with a half that no beat wrote and
               with a half that fails its parity when read; 0 without data
resp_err       ``resp_err``
owner_valid    ``owner_valid``
owner          ``owner`` (0 without an owner)
owner_resp     ``owner_resp`` (I without an owner)
states         the 128-bit state field (slots, or the byte enables)
=============  ================================================================

Pipeline
--------

The response's cycles are counted from cycle 0, in which its flitv is high at
the mesh pins. The cycles given are those without contention.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Cycle
     - Stage
     - Work
   * - 0
     - pins
     - flit at the mesh RX pins
   * - 1
     - read
     - flit in the pin register, passed straight on when the receive buffer is
       empty; RSP or DAT chosen; DataCheck of a DAT beat recomputed;
       TxnID[6:0] addresses the read port of all four accumulator macros; the
       index is compared with the response in the merge stage and the result
       registered as the bypass select
   * - 2
     - merge
     - read data, or the bypass register when the select is set, is merged
       with the response; the count is incremented and compared with
       ``expected``; the result drives the write port of macros 1 to 3 and the
       bypass register at the same edge; a DAT beat that is the first for its
       half writes it into the data buffer at that edge; a completed entry
       enters the completion queue
   * - 3
     - head
     - without data, the header is loaded into the combiner's output register;
       with data, the whole line and its parity are read from the data buffer
   * - 4
     - check
     - without data, ``link_tx`` writes the header into the transmit FIFO
       (latency 4); with data, both halves are checked against their parity
       and the header is loaded into the output register
   * - 5
     - write
     - with data, the header is written into the transmit FIFO (latency 5);
       d0, d1 and d2 follow in cycles 6 to 8 while the FIFO port stays granted

The bypass covers the one case the macro cannot: a response whose read (the
edge at the end of its read cycle) coincides with the write of the previous
response to the same row. The macro's read data is then ignored and the merge
uses the previous response's merged row. A read one cycle or more after a write
returns the written data, so no second bypass is needed. Macro 0 is never
written while its entry is in use, so it needs no bypass.

Checking the in-flight write, merging and selecting the bypass stay in one
cycle, because this loop sets the clock: about 780 ps of logic and wire remain
after the derated macro read (*estimate*, see Timing budgets). The per-target
masks are decoded from the merge stage registers while the read is in flight,
so only the row-dependent selects remain in the loop.

The output register is the only stage between the combiner and ``link_tx``,
and the header crosses the band from it to the transmit FIFO macros in one
register-to-register hop.

Completion queue
----------------

Completed entries leave in completion order through a queue of 3 entries,
which holds each entry's header fields and ``first_parity``. The read stage takes a response only
when the queue will still have a free place for it after the response in the
merge stage, so the merge stage never stalls. The queue and the line read are
the combiner's own, and they show at the ports only as throughput.

A line is read for the head of the queue in a cycle whose merge stage holds no
DAT beat. While a read waits, the read stage takes no DAT beat, so the read
waits at most one cycle. The data macros hold their read data until the next
read, and the line is sent from them as d0 and d1. The tail (parity and byte
enables) is registered when d1 is loaded, so the line of the next entry in
the queue is read in the cycle in which d2 waits, and that entry's header
follows d2 at once. To keep that read free, the read stage takes no DAT beat
in the d1 cycle when the next entry needs its line. Each entry with data then
holds the output register for four cycles.

Latency
-------

From the last response at the mesh pins to the combined response's header
written into the transmit FIFO (the write-enable cycle) takes 4 core cycles
without data and 5 with data, without contention. The specification's bound
is 6. The write is not visible at the ports, so the bench measures both cases
at the link pins and reports an upper bound on the write cycle
(``FIGURE combiner_latency_cycles``).

Port schedules
==============

Every single-port macro has at most one access per cycle by construction.

Near tracker schedule
---------------------

Cycles alternate between a write slot and a read slot, from a toggle reset by
the core reset. An allocation (merge window close) writes only in a write slot.
A lookup (expander) or an error-sweep read takes only a read slot. Allocation
and lookup therefore each run at up to one every two cycles. For combined
responses without data, at two or more targets per vector snoop this covers
the rate that the ports can offer, because one vector snoop of *T* targets
needs *T* SNP flits and its expansion takes *T* cycles, and at one target per
snoop the near side runs at one vector snoop every two cycles. A combined
response with data is four flits and its expansion takes *T* + 1 cycles, and
the next entry's data flits wait until the line of the entry in issue has
left: with data in every combined response the near side answers about one
vector snoop every 6 cycles at one target and one every 6.4 at two.

Far tracker schedule
--------------------

The far tracker's macros are written when a vector snoop arrives, at the
tail of the waiting queue, and read at its head for the oldest waiting vector
snoop. A read has priority, and an arrival is written in any other cycle. An
arrival that the fan-out takes in its write cycle is written too, but the
queue does not grow. A read is made ahead of time, only while no earlier read
data waits for the fan-out, and its data stays on the macro outputs until the
fan-out takes it, so reads take at most every other cycle and at most one per
vector snoop that the fan-out takes. When nothing waits and a combiner entry
is free, every vector snoop goes straight to the fan-out and the macro sees
only writes, one per cycle. A backlog of vector snoops with two or more
targets leaves at one SNP per cycle. With a backlog of single-target vector
snoops, an arrival goes straight to the fan-out in each read cycle, so the
fan-out still issues one SNP per cycle and the backlog drains at one entry
every two cycles. The entries' valid bits, the queue's pointers and its count
are flops.

Data buffer schedule
--------------------

The data buffer is written only from the merge stage and read only for the
head of the completion queue, and a cycle serves one of them:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Cycle
     - Half *h* macros
     - Other half's macros
     - Parity macro
   * - merge stage holds a DAT beat that is the first for half *h*, the other
       half not yet written
     - write
     - idle
     - idle
   * - merge stage holds a DAT beat that is the first for half *h*, the other
       half already written
     - write
     - idle
     - write
   * - merge stage holds any other DAT beat
     - idle
     - idle
     - idle
   * - merge stage holds no DAT beat, and the queue head needs its line
     - read
     - read
     - read

Accumulator ports
-----------------

The read port reads all four macros once per response, in the read cycle. The
write port of macros 1 to 3 is written once per response in the merge cycle,
and once per row by the clear after power-on. The write port of macro 0 is
written only by the fan-out at allocation. No single-port rule applies to this
two-port macro, and the read-during-write case is covered by the bypass.

Transmit FIFO and flit budget
=============================

The transmit FIFO takes one flit per core cycle from two writers: the near
side's vector snoops and the far side's combined responses. A round-robin
arbiter in ``link_tx`` alternates between them at message boundaries, so
neither side starves. A combined response with data is written as four
consecutive flits.

===================================  =====  =================================================
Message                              Flits  Mesh input that produces it
===================================  =====  =================================================
Vector snoop, *T* targets            1      *T* SNP flits
Combined response without data       1      *T* RSP flits, *T* merge cycles
Combined response, one data owner    4      *T* - 1 RSP and 2 DAT flits, *T* + 1 merges
===================================  =====  =================================================

Writes per core cycle in each direction, at full input rate, are 1/*T* for the
near side and 1/*T* (dataless) or 4/(*T* + 1) (with data) for the far side. The
link drains 1 flit per ns, which is 1.18 flits per core cycle, so the write
port of the transmit FIFO is the limit, not the link. Two-target traffic with
data in both directions asks for 1/2 + 4/3 = 1.8 writes per cycle, and both
sides then progress at their round-robin share.

The throughput claim (1,000 responses merged per 1,000 cycles) holds for this
traffic mix, which the workload run uses:

- far-side traffic only, with no vector snoops in the transmit direction;
- vector snoops of 1, 2 and 32 targets arriving back to back, with combiner
  allocation inside the measured window;
- dataless responses (SnpResp) at 1 and 2 targets, and one data responder per
  entry at 32 targets (4 flits per 33 merge cycles);
- responses to one entry back to back, with the mesh returning each SNP
  credit to the bridge within a loop of 4 cycles, so that 4 credits carry one
  SNP per cycle.

With data at 1 or 2 targets, the transmit FIFO limits the merge rate to about
500 and 750 responses per 1,000 cycles.

Link interface
==============

Each direction has one two-clock FIFO of 64 flits (four 64 x 64 register
files side by side), with Gray-coded pointers crossing through ``sync_cell``
synchronizers. The link side owns the adapter pins: the flit registers, the
link credit counters and ``link_tx_active``. Credits flow only while
``link_tx_active`` and ``link_rx_active`` are both high; either falling clears
both counters. The bridge grants the adapter one credit per free receive FIFO
slot, 64 in all, and spends one credit per flit sent.

The link side runs three states, and ``link_tx_active`` is high only in RUN:

- CLEAR, entered at a link domain reset, when a core reset asks for a restart,
  when ``link_rx_active`` falls after it has been high in RUN, or when
  ``link_enable`` is 0. The clear request is high and the link side of both
  FIFOs is held at zero. CLEAR lasts at least 32 ``link_clk`` cycles, so the
  partner sees ``link_tx_active`` low even through a slow adapter, and ends
  when the core side has acknowledged, both FIFOs read empty on both sides,
  and ``link_enable`` is 1.
- RELEASE. The clear request is low, and the link side waits for the core
  side's acknowledge to fall.
- RUN. ``link_tx_active`` is high. Flits and credits flow once
  ``link_rx_active`` is high too.

Because a falling ``link_rx_active`` counts only after it has been high in
RUN, a partner that is itself clearing cannot start a second link reset, and a
link reset does not bounce between the two bridges.

FIFO clear handshake
--------------------

The core side follows the clear request with four phases:

1. WAIT. The core side of both FIFOs is held at zero. When the synchronized
   request is high and both FIFOs read empty, the core side raises its
   acknowledge. This step is ``link_reset_start`` for the core domain.
2. ACKED. The acknowledge is high until the request falls.
3. OPEN. The acknowledge is low. ``link_tx`` writes one link-reset flit into
   the transmit FIFO before any other flit, so it is the first flit the
   partner receives, and ``link_rx`` discards every flit until it has read the
   partner's link-reset flit.
4. UP. Both link-reset flits have been exchanged, and ``link_down`` falls.

A core reset sets the core side to WAIT and keeps its restart request to the
link side until the clear is acknowledged, so a short core reset is never
lost. ``link_down`` is high in every phase but UP. Request and acknowledge
each cross through a two-flop synchronizer.

Register ring and configuration
===============================

The ring node sits on ``ring_clk`` and forwards the 8-bit ring with one cycle
of latency. Its packet format and register map are in ``interface.rst``. The
ring copy of the configuration (``CTRL``, ``MERGE_TIMEOUT``, ``NODE_IDS``) is
reset by power-on only.

The core and link domains each keep a copy of the whole configuration
(``config_t``). A copy is loaded by a four-phase transfer from the ring domain,
one per receiving domain:

1. The ring side loads its transfer register with the ring copy and raises
   the request. The register is held stable until the acknowledge has fallen.
2. The receiving side sees the synchronized request rise, loads its copy from
   the transfer register in that cycle, and raises the acknowledge.
3. The ring side sees the acknowledge and lowers the request.
4. The receiving side sees the request low and lowers the acknowledge.

The ring side starts a transfer after every register write that changes the
ring copy, and starts another when the ring copy has changed during a
transfer, so the copies always end at the last value written. The transfer
logic on both sides is reset by power-on only. A reset of either side alone
therefore creates no write, and a copy changes only in the cycle of step 2.

Status values (CRC, counters, reset status) cross back to the ring domain the
same way, as a snapshot that the core and link sides hold stable while the
request is high. Snapshots repeat continuously.

Configuration CRC
-----------------

Each domain runs a CRC-8 over its own copy in every cycle and returns it as
status: ``CRC_RING``, ``CRC_CORE`` and ``CRC_LINK``. The CRC has the
polynomial x^8 + x^2 + x + 1 (0x07) and initial value 0x00, without
reflection or final XOR. It is computed over the 22 bits of ``config_t``, most
significant bit first, and recomputed in every cycle from the copy, so an
upset in a copy shows in the next cycle's CRC. Three equal values mean that the
copies agree. The power-on configuration gives 0xDB. A running CRC over the
configuration follows the configuration chain with CRC in *Design of a
Time-to-Digital Converter ASIC and a mini-DAQ system for the Phase-2 Upgrade of
the ATLAS Monitored Drift Tube detector*, Section 2.2.

Clocks and modes
================

==========  ============  ========  ===========  ==================================================
Clock       Port side     Period    Setup/hold   Reaches
                                    uncertainty
==========  ============  ========  ===========  ==================================================
core_clk    north         1.176 ns  35 / 8 ps    mesh port, near and far units, accumulator,
                                                 trackers, data buffer, FIFO core sides,
                                                 pass-through
link_clk    south         1.000 ns  30 / 8 ps    adapter flit registers, FIFO link sides,
                                                 link credits
ring_clk    west          10 ns     300 / 8 ps   register ring
scan_clk    west          10 ns     300 / 8 ps   every flop and macro, in shift mode only
==========  ============  ========  ===========  ==================================================

The SDC clock names equal the port names, and the three functional clocks are
asynchronous to each other. Each domain root has a ``clock_mux`` that selects
``scan_clk`` when ``test_mode`` is 1. The two modes are ``func``
(``test_mode`` 0, ``scan_en`` 0) and ``shift`` (``test_mode`` 1, ``scan_en``
1). Capture (``test_mode`` 1, ``scan_en`` 0) is not a functional mode. The
resets are held inactive in it, and no constraints cover it. Every crossing
goes through a two-clock FIFO with Gray pointers, a two-flop ``sync_cell``, or
a four-phase request and acknowledge whose data is held until it is
acknowledged.

The function does not depend on the ratio of the three functional clocks,
because every crossing is one of these, with one exception. The link side
sees ``core_rst_n`` at most two ``link_clk`` periods after the pin falls, and
the core domain's reset is asserted at least two ``core_clk`` periods after it.
``link_tx_active`` therefore cannot rise during a core reset only while
``link_clk`` has the shorter period. Throughput, latency and every bound
given in cycles of one clock (such as "within 8 ``ring_clk`` cycles") hold at
the rated periods of the table above, which are the periods the testbench
runs.

Resets
======

Each of ``por_n``, ``core_rst_n``, ``link_rst_n`` and ``ring_rst_n`` is
asynchronous and active low. Each is sampled by a two-flop synchronizer in the
domains it resets, followed by one register that drives the domain's reset
tree. ``core_rst_n`` also passes a two-flop synchronizer on ``link_clk``,
which takes the link side out of RUN before the core domain is in reset. Every
datapath and control flop uses a synchronous reset, because the ASAP7 scan
flops have none. The ring node's two output registers have no reset, so that
they forward under every reset. In ``test_mode`` the synchronized resets are
held inactive. ``por_n`` resets every domain and all persistent state. A
domain reset alone resets that domain's other state and leaves the persistent
state as it is.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Domain
     - Persistent state (reset by ``por_n`` only)
   * - core
     - mesh link-layer state machines, their L-credit counters and the mesh
       receive buffers; the merge window's valid bits and its compare and
       update stages; the near tracker's valid bits and the epoch; the
       expander's entry in issue and its remaining mask; the fan-out's vector
       snoop in issue and its list of combiner entries in use; the combiner's
       draining bits and completion queue; the one-cycle event flags of the
       combiner and the fan-out that feed the counters; the core configuration copy and its transfer logic; the
       status counters
   * - link
     - the link configuration copy and its transfer logic
   * - ring
     - the ring configuration registers and the transfer logic

No port accepts a transfer while the logic behind it is in reset. No mesh
L-credit and no link credit is granted while the core or link domain is in
reset, and the ring node forwards bytes without acting on them while the ring
domain is in reset.

Power-on reset
--------------

All four domains are reset, both mesh directions are in STOP, both link
actives are low, the epoch is 0, the configuration takes its reset values, and
all counters are 0. After ``por_n`` rises the combiner clears the 128
accumulator rows (128 core cycles), and the link side runs one FIFO clear
before it raises ``link_tx_active``. The first FIFO clear is a link reset, so
once the link is up the epoch is 1 and ``LINK_RESETS`` reads 1. Once the core
domain has left reset, the mesh port raises ``mesh_tx_linkactivereq`` and
acknowledges an RX activation request.

Core reset alone
----------------

1. The mesh link layer keeps running. While the core domain is in reset it
   grants no new L-credits, and it stores flits that the mesh sends on credits
   already granted in the receive buffers (4 per channel) and delivers them
   after the reset. It lowers ``mesh_tx_linkactivereq``, returns every L-credit
   it holds with LCrdReturn flits (opcode 0) on each TX channel, and waits for
   ``mesh_tx_linkactiveack`` low (STOP). A data response whose first beat has
   left is completed first. If the mesh deactivates the RX direction, the
   bridge lowers ``mesh_rx_linkactiveack`` once every credit it granted has
   come back. It does not acknowledge an RX activation while in reset.
2. After the reset the bridge raises ``mesh_tx_linkactivereq`` again. Credits
   restart in each direction only in RUN.
3. A core reset is a link reset. ``link_tx_active`` falls at most three
   ``link_clk`` cycles after ``core_rst_n`` falls, does not rise while the
   core domain is in reset, and the link reset proceeds as below.
4. Near side. Merge window entries stay and close normally after the reset.
   Every open near tracker entry is answered with the error response once the
   TX direction is in RUN again, and the epoch toggles.
5. Far side. Every combiner entry in use becomes draining. The combiner takes
   no response during the reset, and a response in its merge stage when the
   reset begins is merged at that edge. Entries in the completion queue leave
   it after the reset without a combined response. The accumulator rows are
   not cleared. Every far tracker entry is freed, and the fan-out finishes the
   vector snoop in issue once the TX direction is in RUN again.
6. The transmit arbiter, the combiner's output register and the receive-side
   demultiplexer are reset, and their contents are dropped.
7. The pass-through registers keep passing the bus.

Link reset
----------

A link reset is caused by ``link_rst_n`` or ``core_rst_n`` of either bridge, by
``link_rx_active`` falling after it has been high in RUN, or by
``link_enable`` going to 0.

1. ``link_tx_active`` falls and stays low through CLEAR and RELEASE (see Link
   interface). Both credit counters are cleared.
2. The link side clears both FIFOs by the clear handshake. Flits in them are
   lost.
3. When both actives are high again, each bridge sends one link-reset flit as
   its first flit, then normal traffic.
4. Near side: the epoch toggles and every open near tracker entry is answered
   with the error response. A combined response with the old epoch is dropped
   and counted.
5. Far side: every far tracker entry is freed, combiner entries in use become
   draining, the fan-out finishes its vector snoop in issue and drops those
   that wait, and headers not yet in the transmit FIFO are dropped with their
   entries. Late mesh responses for draining entries are absorbed and counted
   in ``LATE_RESPONSES``.

A cause that arrives before the core side has acknowledged the clear extends
that link reset. One that arrives later starts a new link reset, with its own
``link_reset_start`` and epoch toggle. ``LINK_RESETS`` counts one per
``link_reset_start``.

A reset of the link domain alone leaves the core domain out of reset. The
link domain's flit registers, credit counters and FIFO pointers are reset, and
the core side sees the link reset through the clear handshake.

Ring reset alone
----------------

A ring reset clears only the ring node's packet state (byte counter, hop and
operation, read shift state). The configuration registers and the transfer
logic keep their state, a transfer in flight completes, and the core and link
copies and their CRCs do not change. After the reset the node takes a byte as
the first byte of a packet only if ``ring_in_valid`` was low in the cycle
before, so the rest of a packet cut by the reset is forwarded unchanged and a
packet that starts in the first cycle after the reset is served.

Pass-through
------------

The two stages of 576 flops have no reset and no enable. ``pass_out_data`` in
cycle *n* + 2 equals ``pass_in_data`` in cycle *n*, in every reset state of
every domain (design review R13).

Floorplan
=========

The outline comes from the first synthesis and is fixed at RTL freeze. It is
sized for about 7,000 um² of standard cells and these macros (areas in um²)
at 54% starting utilization:

======================  ============  =====  =========  ==========
Macro                   Size (um)     Count  Area each  Area
======================  ============  =====  =========  ==========
``fakeram_256x64``      16.72 x 42.0  3      702.2      2,106.7
``fakeram7_128x64``     16.72 x 21.6  9      361.2      3,250.4
``fakeregfile_128x64``  8.36 x 33.6   4      280.9      1,123.6
``fakeregfile_64x64``   8.36 x 28.0   8      234.1      1,872.6
Total                                 24                8,353.3
======================  ============  =====  =========  ==========

The core area is (7,000 + 8,353) / 0.54 = 28,430 um². At 1.6:1, wider
east to west, the width is sqrt(28,430 x 1.6) = 213 um and the height 133 um.
The cell figure is an estimate from the plan until the first synthesis
replaces it.

The pass-through band runs west to east across the middle, from about y = 52
to y = 84 um, and splits the core into three regions:

- North (y = 84 to 133 um, 49 um tall): the CHI logic. The mesh pins spread
  along the north edge on M5 and M7, which pass over the macros (the macros
  block M1 to M4 only). The near side (merge window, near tracker, expander)
  is in the west half, the far side (fan-out, far tracker, combiner) in the
  east half. The near tracker stands in the north-west corner and the two far
  tracker macros in the north-east corner, each 42.0 um tall, leaving 7 um
  above the band. The four accumulator macros (33.6 um tall) stand along the
  north edge next to the combiner logic.
- Band (32 um tall): the first pass-through stage is placed within about 12
  um of the west edge, the second within 12 um of the east edge, so each port
  path is short and the one long hop (about 190 um) has a whole cycle.
  Between the two zones the band takes logic at reduced density (a partial
  blockage), and its M4 and M6 tracks are kept for the bus, whose pins take M4
  and M6 at both edges (design review R11). The pins and the two register
  zones reach beyond the band, from y = 46 to y = 94 um, the whole edge
  between the macro rows. Each zone holds 576 scan flops in 12 x 48 = 576
  um², three or four to a row. Packed five to a row into the band's 32 um,
  the pins took every second M4 and M6 track, and global routing overflowed
  around both zones (``runs/grt_first.rst``).
- South (y = 0 to 52 um): the link logic. The adapter pins are along the south
  edge. The data buffer is stacked two high against the south edge in five
  columns, 5 x 16.72 = 83.6 um wide and 2 x 21.6 + 0.43 = 43.6 um tall. The
  upper macro of a column stands nine M4 tracks (0.432 um) above the lower one,
  because abutted macros left the lower macro's top pin within M4 spacing of
  the upper macro. The two FIFO
  groups stand beside it, one macro high: 8 x 8.36 = 66.9 um wide and 28.0 um
  tall. That is 150.5 um of macro width. Facing pairs of macros share one pin
  channel, which gives seven channels of about 6.4 um (at least 5 um) and a
  row of about 195 um within the 213 um core (design review R10). The link
  flops sit above the FIFO groups, in the 24 um between them and the band.

The data buffer is placed south because the north has no room for it and
because its reads feed the transmit FIFO.

Every macro's pins are on one edge, on M4. Each macro is turned so that its
pins face the logic that drives it, with a channel of at least 5 um on that
side, and macros are placed flush with the core edge so that no short row is
left without taps. The power grid uses M1 and M2 rails, M5 and M6 straps at a
5.4 um pitch, and M7, M8 and M9 straps at a 10.8 um pitch. The M9 straps are
the block's supply pins, and M8 and M9 carry nothing else. Each macro gets an
M5 grid over its M4 supply pins. Signals stay on M1 to M7.

Static IR drop is held to the specification's 2.5% per rail, with 2 mW per
active macro (48 mW for all 24).

Timing budgets
==============

Port budgets count from the mean clock arrival at the port registers, so
insertion delay does not consume them. Budgets at the SS corner, 0.63 V,
100 C, with 5% OCV:

===========================  ==============================================================
Path                         Budget at SS
===========================  ==============================================================
Mesh pin to register         1,176 - 470 - 35 = 671 ps, about 620 ps after setup and derate
Register to mesh pin         671 ps, about 600 ps after clock-to-output and derate
Link pins                    1,000 - 350 - 30 = 620 ps, about 590 ps, both directions
Pass-through pins            1,176 - 650 - 35 = 491 ps, about 450 ps after setup and
                             derate, both directions
Pass-through stage 1 to 2    one cycle (about 1,100 ps) for about 190 um of buffered wire
Combiner merge stage         1,176 - 240 (the 218 ps macro read with the 10% derate of a
                             typical-only view) - 35, less setup and 5% OCV: about 780 ps
                             (*estimate*)
Header across the band       one register-to-register hop, about 575 ps of logic and wire
                             (*estimate*)
Ring ports                   10,000 - 5,000 - 300 = 4,700 ps, about 4.6 ns
===========================  ==============================================================

The ring and scan ports have 5 ns delays on a 10 ns clock and are not
critical.

Hold budget
-----------

Hold is the block's main risk. The first clock tree run is held to this budget
at the FF corner, with a BUFx2 (0.073 um²) at about 13 ps and a limit of 10%
of about 7,000 um² of standard cells, 700 um² (*estimate*):

=================================================  ============  =================  ==================
Class                                              Count         Buffers each       Area (um²)
=================================================  ============  =================  ==================
Macro inputs (55 ps: 50 ps typical-only plus 10%)  about 2,080   1 or fewer with    up to 150
                                                                 the early tap
FIFO macro pins, each side against its own tree    in the above
Scan shift within a domain                         about 9,000   0.1                up to 70
Shift hops between trees                           at most 32    0, lockup latch    0
Mesh inputs (30 ps minimum delay)                  about 550     1                  40
Pass-through hops (about 190 um apart)             576           0                  0
Total                                                                               about 260 (4%)
=================================================  ============  =================  ==================

The link FIFO write masks are tied high and are not timed. Each macro's clock
is taken from an early tap of its domain's tree, at least 25 ps ahead of the
flops that drive it at the FF corner. The larger offset that this gives at SS
must stay within the 80 ps skew target (design review R12). Hold repair may
use the slower Vt flavours and the HB delay cells, which the platform's
default bars.

The macro clock pins are taken off the trees before they are built. The core
macros are clocked from a BUFx24 trunk beside the core mux, so that their
chains load no tree net, and the link macros from the link mux output. Each
chain is a feed buffer at the start point and a tap buffer at the mouth of
the macro's pin channel, or a single BUFx24 for a short one. RVT cells and HB
delay cells at the mouth make a chain arrive later at SS for the same lead at
FF. ``scan_clk`` enters the west edge level with the core mux and drives the
core mux from a buffer of its own.

The trees are built against placement estimates, so the routed arrivals are
tuned once more in the ECO on the routed design (``flow/scripts/clock_eco.tcl``),
by threshold voltage alone: the SL, L and R flavours of a buffer have the same
pins and obstructions, so no wire moves. A macro chain below its domain's
skew floor at SS gets a slower feed or tap buffer; a chain short of its lead
gets a faster one while it stays above the floor; and the leaf buffers over
the early flops that drive such a macro get slower, as long as no sink
becomes later than its domain's latest sink at either corner. Setup at SS
keeps at least 8 ps throughout, and the hold repair of each mode follows.

Clock tree and scan
-------------------

Insertion delay is at most 350 ps and skew at most 80 ps within each domain,
in both modes. There are 16 scan chains, balanced to within one flop and
stitched by location after global placement. Flops are swapped to ``SDFH``
cells, whose single QN output inverts the chain. Chains are ordered by domain
and cross between trees at a lockup latch (``DLLx1``), so each chain crosses a
domain boundary at most twice. No chain ends on a synchronizer's first stage.
Clock gates are ``ICGx*`` cells with SE on ``scan_en``. SLVT is used only where
timing needs it, and on at most 35% of cells.

Verification
============

The bench is written from this specification and ``interface.rst``, apart from
the RTL, and checks the design against the reference model in ``model/ref``.
It takes the register addresses, the ID value and the RespErr codes from the
interface's tables, not from the RTL package; every other encoding, the flit
layouts and the DataCheck function it shares with the RTL through
``gorlitz_pkg``. Its runs are:

============================  ================================================================
Run                           Covers
============================  ================================================================
``+test=workload``            throughput at 1, 2 and 32 targets with allocation inside the
                              window after a pause of SNP credits, throughput with data at
                              1 and 2 targets, latency without and with data, activity for
                              power
``+test=merge_pipeline``      back-to-back snoops of one transaction, hit on a closing entry,
                              full window with eviction, timer close, near side rate at 1
                              and 2 targets without and with data
``+test=combiner_data``       clean data then PassDirty data, split and interleaved beats
                              (A0 A1 B1 B0), partial data with byte enables, poison on a half,
                              RespErr kept at the highest code on SnpResp and on data, DERR
                              and NDERR from the caches and the partner in random traffic
``+test=both_directions``     two-target data traffic both ways, both progress within a bound;
                              backlogs of single-target vector snoops in the far tracker,
                              none passed by more than 256 that arrived after it; a partner
                              over its limit of 256 vector snoops in flight
``+test=core_reset``          core reset alone in mid-traffic, credits after reactivation,
                              error responses, pass-through latency, first-cycle access,
                              events merged at the reset edge, a reset between the two
                              beats of a data response, a reset in the issue of a vector
                              snoop that passed a far tracker read
``+test=link_reset``          link reset alone in mid-traffic, FIFO clear, link-reset flit
                              first, epoch drop, first-cycle access, no credit or flit once
                              ``link_tx_active`` falls, for each cause of a link reset
``+test=ring_reset``          ring reset alone in mid-traffic, configuration and CRC
                              unchanged, first-cycle access
``+test=datacheck``           DataCheck error on snoop data, poisoned data response at home,
                              a line with one half written
``+test=partner_reset``       partner reset (``link_rx_active`` falls, link-reset flit), late
                              combined response of the old epoch dropped and counted, a
                              core reset during the link reset's clear, a repeated
                              combined response for the near tag in issue
``+test=power_on``            accumulator rows cleared before the first allocation,
                              first-cycle access, ring forwarding under ``por_n``
``+test=registers``           ring reads and writes, configuration transfer, CRC status,
                              reads of a counter that moves every cycle, every one of the
                              256 ring addresses read against the register map
``+test=random +seed=1``      mixed random traffic both ways against the reference model,
                              with DERR and NDERR answers, no vector snoop passed by more
                              than 256 that arrived after it
============================  ================================================================

The workload run prints ``FIGURE combiner_rsp_per_kcycle N`` (responses merged
in 1,000 cycles of sustained back-to-back offer, goal 1,000 or more) and
``FIGURE combiner_latency_cycles N`` (goal 6 or fewer, the larger of the two
cases).

Two Murphi models are checked with ``make model``, outside CI, on four
threads with a limit of five minutes each:

- ``model/murphi/messages.m`` covers the messages (merge, vector snoop,
  fan-out, responses, combine, expand, link reset and epoch, draining entries,
  core reset with persistent state) with two homes, two targets, two
  addresses, a merge window of two, two entries in each tracker and in the
  combiner, and one-deep queues. It leaves out the mesh and adapter credit
  handshakes, flit packing, the split of a data response into beats in either
  direction, partial data and poison, more than one snoop opcode, a home that
  reuses its TxnID after an error response, and a second reset (which would
  bring the epoch back to its first value).
- ``model/murphi/pipeline.m`` covers the merge window's compare and update and
  the combiner's read-merge-write cycle by cycle, with back-to-back snoops of
  one transaction, hits on closing entries, a full window, back-to-back
  responses to one entry, split and interleaved data beats, a PassDirty
  responder after a clean one, and emission. It leaves out the data buffer's
  port schedule, the transmit FIFO, partial data and poison, and reuse of an
  entry by a second allocation.

The models' first versions, written from the plan's literal rules, found
three faults in the reset rules. Each rule above already carries its fix:

- A reset while the expander is part-way through a combined response made the
  error sweep answer targets that had already been answered. The expander's
  remaining-target mask is persistent, and the sweep answers only targets not
  yet answered.
- A reset while the fan-out is part-way through a vector snoop left a
  draining entry waiting for responses to snoops that were never sent, so it
  never freed. In the RTL the fan-out's issue registers are persistent and the
  vector snoop in issue is finished. The message model takes the other
  remedy, counting the unsent targets as answered at the reset, so it checks
  the freeing of the entry but not the RTL's exact order.
- A completed entry whose header had not yet reached the transmit FIFO at a
  reset had no rule. It is dropped silently and freed.

The model also relies on two rules of the combiner that it does not model:
the line read for emission waits for a cycle with no data beat in the merge
stage, and a completion queue of three entries holds headers while the
transmit FIFO's port is busy.

Each counterexample becomes a bench test. Model results, bench figures and
layout figures are recorded in ``runs/``. This document states none of them,
and every figure in it is a design figure or an estimate.
