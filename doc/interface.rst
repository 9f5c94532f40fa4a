=====================
Gorlitz-SAB interface
=====================

Gorlitz-SAB has five interfaces: the CHI mesh port on the north edge, the
die-to-die adapter port on the south edge, the 576-bit pass-through bus from
west to east, and the register ring and scan port on the west edge. What you
can see at these ports is specified here fully enough to verify from, and how
the design produces it is in ``specification.rst``. The formats are those of
``rtl/gorlitz_pkg.sv``, where the first field of a packed struct is the most
significant.

Ports
=====

Ports are listed in the order of the module. The clock is the one that times
the port in the SDC. Active-low resets are asynchronous.

=========================  ===  =====  =========  ===============================================
Port                       Dir  Width  Clock      Meaning
=========================  ===  =====  =========  ===============================================
``core_clk``               in   1                 core clock, 850 MHz (1.176 ns), from the mesh
``link_clk``               in   1                 link clock, 1.0 GHz, from the adapter
``ring_clk``               in   1                 ring clock, 100 MHz
``scan_clk``               in   1                 scan shift clock, 100 MHz, shift mode only
``por_n``                  in   1      async      power-on reset of all domains and of all
                                                  persistent state
``core_rst_n``             in   1      async      core domain reset alone
``link_rst_n``             in   1      async      link domain reset alone
``ring_rst_n``             in   1      async      ring domain reset alone
``test_mode``              in   1      static     1 selects ``scan_clk`` at every domain root and
                                                  holds the synchronized resets inactive
``mesh_rx_linkactivereq``  in   1      core       mesh requests the mesh-to-bridge direction
``mesh_rx_linkactiveack``  out  1      core       bridge acknowledges it
``mesh_tx_linkactivereq``  out  1      core       bridge requests the bridge-to-mesh direction
``mesh_tx_linkactiveack``  in   1      core       mesh acknowledges it
``mesh_rx_snp_flitv``      in   1      core       snoop from a home node is valid
``mesh_rx_snp_flit``       in   79     core       snoop flit
``mesh_rx_snp_lcrdv``      out  1      core       one SNP L-credit to the mesh
``mesh_rx_rsp_flitv``      in   1      core       snoop response from a cache is valid
``mesh_rx_rsp_flit``       in   35     core       response flit
``mesh_rx_rsp_lcrdv``      out  1      core       one RSP L-credit to the mesh
``mesh_rx_dat_flitv``      in   1      core       data beat from a cache is valid
``mesh_rx_dat_flit``       in   361    core       data flit
``mesh_rx_dat_lcrdv``      out  1      core       one DAT L-credit to the mesh
``mesh_tx_snp_flitv``      out  1      core       snoop to a cache is valid
``mesh_tx_snp_flit``       out  79     core       snoop flit
``mesh_tx_snp_lcrdv``      in   1      core       one SNP L-credit from the mesh
``mesh_tx_rsp_flitv``      out  1      core       response to a home node is valid
``mesh_tx_rsp_flit``       out  35     core       response flit
``mesh_tx_rsp_lcrdv``      in   1      core       one RSP L-credit from the mesh
``mesh_tx_dat_flitv``      out  1      core       data beat to a home node is valid
``mesh_tx_dat_flit``       out  361    core       data flit
``mesh_tx_dat_lcrdv``      in   1      core       one DAT L-credit from the mesh
``link_tx_valid``          out  1      link       flit to the adapter is valid
``link_tx_flit``           out  256    link       flit to the adapter
``link_tx_credit``         in   1      link       one pulse returns one flit credit to the bridge
``link_tx_active``         out  1      link       the bridge's link side is up
``link_rx_valid``          in   1      link       flit from the adapter is valid
``link_rx_flit``           in   256    link       flit from the adapter
``link_rx_credit``         out  1      link       one pulse grants one flit credit to the adapter
``link_rx_active``         in   1      link       the partner's ``link_tx_active``, through the
                                                  adapter
``pass_in_data``           in   576    core       neighbour's bus from the west
``pass_out_data``          out  576    core       the same bus two core cycles later, to the east
``ring_in_valid``          in   1      ring       ring byte is valid
``ring_in_data``           in   8      ring       ring byte
``ring_out_valid``         out  1      ring       forwarded byte is valid
``ring_out_data``          out  8      ring       forwarded byte
``scan_en``                in   1      scan       shift enable
``scan_in``                in   16     scan       chain inputs, unread in the RTL
``scan_out``               out  16     scan       chain outputs, tied to 0 in the RTL
=========================  ===  =====  =========  ===============================================

Scan chains are inserted in the flow, so ``scan_in`` and ``scan_out`` are
connected only in the netlist. Each ``scan_out`` is gated with ``scan_en``, so
it stays low whenever ``scan_en`` is 0, as in the RTL.

CHI mesh port
=============

The mesh port carries a subset of CHI: SNP from home nodes to caches, and RSP
and DAT from caches to home nodes, each in both directions across the bridge.
The bridge uses no REQ channel and no flit-pending signals.

SNP flit (79 bits)
------------------

=======  ==========  ==========================================================
Bits     Field       Meaning
=======  ==========  ==========================================================
78:72    tgt_id      target cache node
71:65    src_id      home node (received) or ``bridge_node_id`` (sent)
64:53    txn_id      home's TxnID (received) or combiner entry (sent)
52:48    opcode      snoop opcode, passed through; 0 is LCrdReturn
47:2     addr        line address (physical address bits 51:6)
1        ns          non-secure bit, passed through
0        ret_to_src  RetToSrc
=======  ==========  ==========================================================

RSP flit (35 bits)
------------------

=======  ==========  ==========================================================
Bits     Field       Meaning
=======  ==========  ==========================================================
34:28    tgt_id      home node (sent) or bridge (received, not checked)
27:21    src_id      responding cache node
20:9     txn_id      home's TxnID (sent) or combiner entry (received)
8:5      opcode      0 LCrdReturn, 1 SnpResp
4:3      resp_err    RespErr
2:0      resp        Resp, bit 2 is PassDirty
=======  ==========  ==========================================================

DAT flit (361 bits)
-------------------

=======  ==========  ==========================================================
Bits     Field       Meaning
=======  ==========  ==========================================================
360:354  tgt_id      home node (sent) or bridge (received, not checked)
353:347  src_id      responding cache node
346:335  txn_id      home's TxnID (sent) or combiner entry (received)
334:331  opcode      0 LCrdReturn, 1 SnpRespData, 5 SnpRespDataPtl
330:329  resp_err    RespErr
328:326  resp        Resp, bit 2 is PassDirty
325:324  data_id     DataID: 00 for bytes 0 to 31, 10 for bytes 32 to 63
323:292  be          byte enables, bit *i* for data byte *i*
291:36   data        256 data bits, byte *i* in data bits 8\ *i* + 7 to 8\ *i*
35:4     data_check  DataCheck, bit *i* is the odd parity of data byte *i*
3:0      poison      Poison, bit *j* for data bits 64\ *j* + 63 to 64\ *j*
=======  ==========  ==========================================================

CHI subset
----------

========================  ====================================================
Item                      Use
========================  ====================================================
Snoop opcodes             any nonzero opcode is carried unchanged from the home
                          to the caches; 0 on a flit is an LCrdReturn
RSP opcodes               LCrdReturn (0), SnpResp (1)
DAT opcodes               LCrdReturn (0), SnpRespData (1), SnpRespDataPtl (5)
Resp                      I 000, SC 001, UC 010, SD 011, and the same with
                          PassDirty in bit 2 (I_PD 100 to SD_PD 111)
RespErr                   OK 00, DERR 10, NDERR 11. A combined response keeps
                          the highest code seen, and the expander puts it on
                          every response of the entry
DataCheck                 odd byte parity. Bit *i* makes byte *i* and the bit
                          together hold an odd number of ones. The bridge
                          checks it on every received beat
Poison                    one bit per 64 data bits. The bridge keeps one
                          poison bit per half line, and a poisoned half is
                          sent with all four bits set
DataID                    bit 1 selects the half; bit 0 is not checked
BE                        all ones on SnpRespData; the owner's enables on
                          SnpRespDataPtl
========================  ====================================================

Any nonzero RSP opcode is taken as SnpResp, and any nonzero DAT opcode other
than 5 as SnpRespData.

Node IDs
--------

A node ID is 7 bits, {quadrant[1:0], index[4:0]}.

- Far side (snoops that the bridge sends to this die's caches): TgtID =
  {``local_quadrant``, index}, SrcID = ``bridge_node_id``. A response's target
  index is its SrcID[4:0] and its combiner entry is its TxnID[6:0].
  TxnID[11:7] must be 0; a response for which it is not is counted in
  ``PROTOCOL_ERRORS`` and dropped. SrcID[6:5] and TgtID are not checked.
- Near side (snoops from this die's homes to the far quadrant): the target
  index is TgtID[4:0]. TgtID[6:5] must equal ``far_quadrant``; a snoop for
  which it does not is counted in ``PROTOCOL_ERRORS`` and dropped. Responses
  to the home carry SrcID = {``far_quadrant``, index}.

Link activation
---------------

Each direction runs the CHI link activation handshake. The requester drives
``*_linkactivereq`` and the receiver ``*_linkactiveack``.

==========  ===  ===  ==================================================================
State       Req  Ack  Behaviour
==========  ===  ===  ==================================================================
STOP        0    0    no flits, no credits
ACTIVATE    1    0    the transmitter may receive credits and sends no flits
RUN         1    1    the receiver grants credits, the transmitter sends flits on them
DEACTIVATE  0    1    the transmitter sends no new protocol flits and returns every
                      credit it holds with LCrdReturn flits; the receiver lowers Ack
                      when all the credits it granted have come back
==========  ===  ===  ==================================================================

As receiver (``mesh_rx_*``) the bridge raises ``mesh_rx_linkactiveack`` when
the request is high and the core domain is out of reset. In RUN, outside a
core reset, it grants up to 4 credits per channel, at most one per cycle on
each ``mesh_rx_*_lcrdv``. With ``bridge_enable`` at 0 it grants no new SNP
credits, while RSP and DAT credits still flow so that open work drains. When
the mesh lowers its request, the bridge lowers the acknowledge once every
credit it granted has come back, as a flit or as an LCrdReturn.

As transmitter (``mesh_tx_*``) the bridge raises ``mesh_tx_linkactivereq``
when the acknowledge is low and the core domain is out of reset, counts the
credits that the mesh grants, and sends a flit only in RUN, outside a core
reset, and only on a credit. It lowers the request at a core reset and then
returns every credit it holds with LCrdReturn flits.

L-credits
---------

Each RX channel has a pin register, a receive buffer of 4 flits and 4
credits. A flit whose ``flitv`` is high at the pins in cycle 0 is in the pin
register in cycle 1, and it goes straight to its unit in that cycle when the
buffer is empty and the unit is ready; otherwise it waits in the buffer. Every
credit not yet used and every flit held claims one of the four slots, and a
credit is granted (``lcrdv`` high in the next cycle) whenever a slot is
unclaimed. A flit taken in cycle 1 frees its slot in that cycle, so its credit
is back at the pins in cycle 2, and a mesh that sends in the cycle after it
sees ``lcrdv`` can send one flit per cycle on 4 credits. The SNP channel holds
its credits while the merge window takes no snoop.

An LCrdReturn flit hands a credit back and is not passed to a unit. It has
``flitv`` high and every field 0, opcode 0 included. The mesh must not send a
flit without a credit.

On the TX side a data response is sent as two beats, DataID 00 first. Once its
first beat has been sent, no other response to that target and no
deactivation comes between the two beats.

Adapter link port
=================

Every link flit is 256 bits. A message is one header flit, and a combined
response with ``has_data`` = 1 is followed by three data flits. Header flits
carry their kind in bits 255:253. Data flits carry no kind: the receiver counts
the three flits after such a header as d0, d1 and d2, whatever the gaps in
``link_rx_valid`` between them. Reserved bits are sent as zero and ignored.

==========  ====  =====================================================
Kind        Code  Flit
==========  ====  =====================================================
idle        0     never sent
link reset  1     first flit after a link reset
vsnp        2     vector snoop
cresp       3     combined response header
reserved    4-7   never sent
==========  ====  =====================================================

While the link is up, a received header flit of kind 0, 1 or 4 to 7 is
counted in ``PROTOCOL_ERRORS`` and discarded. Before the partner's link-reset
flit, every received flit is discarded without being counted.

Vector snoop
------------

=======  ==========  ==========================================================
Bits     Field       Meaning
=======  ==========  ==========================================================
255:253  kind        2
252      epoch       the sender's near-side epoch
251:244  near_tag    the sender's near tracker entry
243:239  opcode      snoop opcode of the entry's first snoop
238      ns          NS of the entry's first snoop
237:192  addr        line address
191:160  mask        bit *i* set when target *i* of the quadrant is snooped
159      rts_valid   one target is snooped with RetToSrc
158:154  rts_target  that target
153:0    reserved    0
=======  ==========  ==========================================================

Combined response header
------------------------

=======  ===========  =========================================================
Bits     Field        Meaning
=======  ===========  =========================================================
255:253  kind         3
252      epoch        epoch of the vector snoop answered
251:244  near_tag     near tag of the vector snoop answered
243      has_data     three data flits follow
242      partial      the owner answered SnpRespDataPtl
241:240  poison       bit *h* set when half *h* is poisoned; 0 without data
239:238  resp_err     highest RespErr of the responses
237      owner_valid  a target answered with data
236:232  owner        data owner's target index, 0 without owner
231:229  owner_resp   data owner's Resp, I without owner
228:101  states       target *i* at bits 101 + 4\ *i* + 3 to 101 + 4\ *i*:
                      {responded, Resp[2:0]}; in a partial entry the byte
                      enables instead (half 0 at 132:101, half 1 at 164:133,
                      zeros above)
100:0    reserved     0
=======  ===========  =========================================================

In an entry that is not partial, every target of the vector snoop's mask has
its responded bit set and every other slot is 0.

Without contention, a header with data is written into the transmit FIFO one
core cycle later than one without. From the start of the core cycle in which
the last response is at the mesh pins to the start of the link cycle in which
the header is valid on ``link_tx_flit``, the testbench's workload run measured
8.96 to 9.88 ns without data and 10.10 to 10.80 ns with data, over 12 clock
phases at the rated periods. The spread comes from the crossing into the link
clock, so other phases can give up to about one link cycle more.

Data flits
----------

====  ========  ============================================================
Flit  Bits      Content
====  ========  ============================================================
d0    255:0     line bytes 0 to 31 (half 0), byte *i* at bits 8\ *i* + 7:8\ *i*
d1    255:0     line bytes 32 to 63 (half 1)
d2    255:192   parity: bits 31:0 for half 0, 63:32 for half 1, one odd
                parity bit per byte, as the bytes arrived at the combiner
d2    191:128   be: byte enables, half 0 in bits 31:0; all ones unless partial
d2    127:0     reserved, 0
====  ========  ============================================================

The expander recomputes DataCheck from the data it sends, and sets the Poison
bits of a half that differs from d2's parity. A half that no beat wrote is
sent as the data buffer holds it, with its parity computed from those bytes,
and is marked only by the header's poison bit.

Link-reset flit
---------------

=======  ========  ============================================================
Bits     Field     Meaning
=======  ========  ============================================================
255:253  kind      1
252      epoch     the sender's near-side epoch after the reset; not checked
251:0    reserved  0
=======  ========  ============================================================

Link credits and the active pair
--------------------------------

The bridge's transmit side holds up to 64 credits. Each ``link_tx_credit``
pulse adds one, and each flit sent with ``link_tx_valid`` spends one. The
bridge's receive side grants the adapter one credit per free receive FIFO
slot, 64 in all, with at most one ``link_rx_credit`` pulse per cycle, and
grants another each time the core side reads a flit. Credits flow only while
``link_tx_active`` and ``link_rx_active`` are both high; when either falls,
both counters are cleared and neither side sends or grants. After
``link_rx_active`` falls, the bridge may still send a flit and grant a credit
in that cycle and the next. The adapter ignores them.

``link_tx_active`` falls at the start of a link reset and stays low for at
least 32 ``link_clk`` cycles. It rises only when the core and link domains are
out of reset, both FIFOs have been cleared, and ``link_enable`` is 1. A fall of
``link_rx_active`` starts a link reset only if ``link_rx_active`` has been high
while ``link_tx_active`` was high. When both actives are high, the bridge's
first flit is its link-reset flit. The bridge discards every received flit
until the partner's link-reset flit.

Pass-through
============

``pass_out_data`` in core cycle *n* + 2 equals ``pass_in_data`` in cycle *n*.
The two register stages have no reset and no enable, so the bus passes in
every mode of every domain reset. Its value is unknown for the first two
cycles after ``core_clk`` starts.

Register ring
=============

The ring node forwards every byte with one ``ring_clk`` cycle of latency:
``ring_out_valid`` and ``ring_out_data`` in cycle *n* + 1 follow
``ring_in_valid`` and ``ring_in_data`` in cycle *n*, changed only as below.

Packet format
-------------

A packet is six bytes with ``ring_in_valid`` high in six consecutive cycles.
Packets are separated by at least one cycle with ``ring_in_valid`` low, and a
node takes a byte as byte 0 only after such a cycle.

=====  ===================  ====================================================
Byte   Content              Meaning
=====  ===================  ====================================================
0      {op[1:0], hop[5:0]}  op 00 done or empty, 01 read, 10 write, 11 reserved
1      address              register address
2-5    data                 32-bit data, byte 2 holds bits 7:0 (LSB first)
=====  ===================  ====================================================

A node takes a packet whose hop is 0 and whose op is read or write:

- Read: the node replaces bytes 2 to 5 with the register's value, taken once
  as byte 2 passes, and forwards the packet with op 00.
- Write: the node writes bytes 2 to 5 into the register in the cycle after
  byte 5, and forwards the packet with op 00 and the data unchanged.

A packet with hop other than 0 is forwarded with hop - 1 and is otherwise
unchanged. A packet with hop 0 and op 00 or 11 is forwarded unchanged. A run
of fewer than six bytes performs no write, and bytes after the sixth are
forwarded unchanged. A read of an address not in the map returns 0, and a
write to it or to a read-only register is ignored; both are still marked done.

Register map
------------

Registers marked *snapshot* are copied from the core or link domain by the
status transfer. A read returns a value that is at most 10 ``ring_clk`` cycles
old, and 0 before the first snapshot after power-on. Counters are 16-bit,
saturate at 0xFFFF and read with bits 31:16 as 0.

=====  ====================  ======  =====  ==========  ======================================
Addr   Name                  Access  Bits   Reset       Content
=====  ====================  ======  =====  ==========  ======================================
0x00   ``ID``                RO      31:0   0x5AB00001  constant
0x04   ``CTRL``              RW      0      1           ``bridge_enable``
0x04   ``CTRL``              RW      1      1           ``link_enable``
0x04   ``CTRL``              RW      2      1           ``merge_enable``
0x08   ``MERGE_TIMEOUT``     RW      7:0    0x20        ``merge_timeout``, in core cycles
0x0C   ``NODE_IDS``          RW      6:0    0x00        ``bridge_node_id``
0x0C   ``NODE_IDS``          RW      9:8    0           ``local_quadrant``
0x0C   ``NODE_IDS``          RW      11:10  0           ``far_quadrant``
0x40   ``CRC_RING``          RO      7:0    0xDB        CRC-8 of the ring copy, live
0x44   ``CRC_CORE``          RO      7:0    0x00        CRC-8 of the core copy, snapshot
0x48   ``CRC_LINK``          RO      7:0    0x00        CRC-8 of the link copy, snapshot
0x4C   ``RESET_STATUS``      RO      7:0    0x00        domain and link state, snapshot
0x50   ``PROTOCOL_ERRORS``   RO      15:0   0           core counter, snapshot
0x54   ``OLD_EPOCH_DROPS``   RO      15:0   0           core counter, snapshot
0x58   ``LATE_RESPONSES``    RO      15:0   0           core counter, snapshot
0x5C   ``DATACHECK_ERRORS``  RO      15:0   0           core counter, snapshot
0x60   ``PARITY_ERRORS``     RO      15:0   0           core counter, snapshot
0x64   ``LINK_RESETS``       RO      15:0   0           core counter, snapshot
=====  ====================  ======  =====  ==========  ======================================

Unlisted bits read as 0. The RW registers, the counters and the configuration
copies are reset by ``por_n`` only. No domain reset alone changes any register
value, except that ``RESET_STATUS`` follows the state it reports.

``RESET_STATUS`` bits:

===  ==================================================================
Bit  Meaning
===  ==================================================================
0    core domain in reset
1    link domain in reset
2    ``link_down``: link reset in progress, FIFOs clearing, or the
     link-reset flits not yet exchanged
3    ``link_tx_active``
4    ``link_rx_active``
5    mesh TX direction in RUN
6    mesh RX direction in RUN
===  ==================================================================

Counted events:

=====================  =========================================================
Counter                Counts
=====================  =========================================================
``PROTOCOL_ERRORS``    snoop for another quadrant; snoop for a target already in
                       its entry; combined response for a near tag that is not
                       open; response with TxnID[11:7] not 0; non-I answer in a
                       partial entry; vector snoop with an empty mask; header
                       flit of kind 0, 1 or 4 to 7 while the link is up
``OLD_EPOCH_DROPS``    combined responses dropped for their epoch
``LATE_RESPONSES``     RSP flits and DAT beats for draining entries or for
                       entries not in use
``DATACHECK_ERRORS``   DAT beats whose DataCheck differs from their data
``PARITY_ERRORS``      halves that fail their parity when read for emission, and
                       received combined responses whose d2 parity disagrees with
                       their data. A combined response dropped for its epoch is
                       not checked. One dropped because its near tag is not
                       open is.
``LINK_RESETS``        starts of a link reset seen by the core domain
=====================  =========================================================

Configuration
-------------

The core and link domains each hold the 22-bit ``config_t``:

=====  ==================  =====================================================
Bits   Field               Effect
=====  ==================  =====================================================
21     ``bridge_enable``   0 grants no new SNP credits to the mesh
20     ``link_enable``     0 holds ``link_tx_active`` low (a link reset)
19     ``merge_enable``    0 sends every snoop as its own vector snoop
18:11  ``merge_timeout``   an entry is due to close this many cycles after its
                           allocation (0: at once)
10:4   ``bridge_node_id``  SrcID of the snoops that the bridge sends
3:2    ``far_quadrant``    quadrant of the far die that the near side snoops
1:0    ``local_quadrant``  quadrant of this die that the far side snoops
=====  ==================  =====================================================

``CRC_RING``, ``CRC_CORE`` and ``CRC_LINK`` are the CRC-8 (polynomial 0x07,
initial value 0x00, no reflection, no final XOR) of these 22 bits, bit 21
first. Once the first snapshots after power-on have arrived, all three read
0xDB (``config_t`` = 0x390000). With ``CTRL`` = 0x7, ``MERGE_TIMEOUT`` = 0x10
and ``NODE_IDS`` = 0x911 (``config_t`` = 0x388119) they read 0x5C. A write reaches the core and link
copies within 8 ``ring_clk`` cycles after the packet's last byte, each copy
changing all its fields in one cycle.

Requests that meet
==================

This table gives the outcome wherever two requests can meet on one address or
resource. Where the order is free, the bench must accept every order listed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two snoops of one home, TxnID and address in consecutive cycles
     - One window entry, one vector snoop with both targets
   * - A snoop whose key matches an entry that closes in the snoop's compare
       cycle
     - The closing entry leaves without it. The snoop opens a new entry, and
       the transaction is answered through two vector snoops
   * - A snoop whose registered hit points at an entry chosen to close in the
       next cycle
     - The close waits one cycle and the target is in the vector snoop
   * - A second snoop for a target already in its entry
     - Counted in ``PROTOCOL_ERRORS``; the entry is unchanged and the home
       gets one response for that target
   * - A new key while the window is full
     - The snoop waits; the oldest entry closes and the snoop takes its slot
   * - Several entries due to close in one cycle
     - One closes per cycle; the order of their vector snoops is free
   * - Merge window close and expander lookup on the near tracker
     - Alternate cycles; each waits at most one cycle for its slot
   * - Data beat for the combiner while a line read waits
     - The beat waits one cycle and the line is read first
   * - Combined response for a near tag that is not open
     - Counted in ``PROTOCOL_ERRORS``; dropped with its data flits
   * - Combined response with the old epoch
     - Counted in ``OLD_EPOCH_DROPS``; dropped with its data flits
   * - RSP and DAT ready for the combiner in one cycle
     - Taken in alternate cycles; the merged entry is the same in either
       order, and DAT beats keep their channel order
   * - Two responses to one entry in consecutive cycles
     - Both merged; the second sees the first through the bypass
   * - Read and write of one accumulator row in one cycle
     - The macro's read data is ignored and the bypass is used
   * - Two beats for one half, from one responder or two
     - The first in DAT channel order is written; the later one is counted
       and its Resp merged, its data dropped
   * - Clean data first, then PassDirty data for the same line
     - The PassDirty responder becomes the owner; the line keeps the first
       beat of each half (all valid copies are equal)
   * - Two PassDirty responders
     - The first keeps ownership (the mesh must not do this)
   * - SnpRespDataPtl and an answer other than I from another target
     - One count in ``PROTOCOL_ERRORS`` when the entry turns partial, however
       many earlier answers were other than I, and one for each later answer
       other than I. The entry is partial and the other targets are answered I
   * - Response for a draining entry
     - Counted in ``LATE_RESPONSES``; the count advances, the data is dropped,
       and the entry is freed at completion without a combined response
   * - Response for a combiner entry not in use
     - Counted in ``LATE_RESPONSES``; dropped
   * - Vector snoop arriving while the far tracker reads a waiting entry
     - The arrival goes straight to the fan-out if the fan-out is free, else
       it waits one cycle
   * - Several vector snoops waiting for the fan-out
     - Taken oldest first, though an arrival that goes straight to the
       fan-out in a far tracker read cycle passes them. No waiting vector
       snoop is passed by more than 256 that arrived after it
   * - Vector snoop and combined response for the transmit FIFO
     - Round robin at message boundaries; the four flits of a combined
       response with data are consecutive; the first message after the
       link-reset flit may be either
   * - Several combiner entries that complete close together
     - The order of their combined responses on the link is free
   * - Data buffer write and line read
     - Never in one cycle: a line is read only in a cycle whose merge stage
       holds no DAT beat
   * - Configuration write while a transfer is in flight
     - The transfer completes with the earlier value, and another follows
       with the latest ring copy; intermediate values may be skipped
   * - Writes to two configuration registers in consecutive packets
     - One transfer or two; the copies end equal to the ring copy
   * - Reset of the ring, core or link domain during a transfer
     - The transfer completes; no copy takes reset values and no copy changes
       more than once per transfer
   * - Status read while a snapshot is taken
     - The last complete snapshot
   * - Ring packet while the ring domain is in reset
     - Forwarded unchanged and not acted on. Its hop is not decremented
   * - A second combined response for the near tag that the expander is
       answering
     - Counted in ``PROTOCOL_ERRORS`` and dropped with its data flits, as for a
       near tag that is not open
   * - A second cause of link reset during a link reset
     - Before the core side has acknowledged the clear, the reset is extended
       (one epoch toggle, one ``LINK_RESETS`` count); later, a new link reset
       follows with its own toggle and count
   * - ``link_rx_active`` falls without having been high while
       ``link_tx_active`` was high
     - No new link reset
   * - Link flit before the partner's link-reset flit
     - Discarded, not counted
   * - Link reset while the expander answers an entry
     - The entry is finished with its normal responses, then the error
       responses for the other open entries follow
   * - Core reset while the expander answers an entry
     - The targets already answered get nothing more; each of the others gets
       either its normal response or the error response
   * - Core reset between the two beats of a data response
     - The second beat follows before any other response or deactivation
   * - Link reset or core reset while the fan-out issues a vector snoop
     - The remaining targets are still snooped (after a core reset, once the
       TX direction is in RUN); the entry drains on their responses
   * - Link reset while a combined response waits in the completion queue
     - It is not sent; its entry is freed when it leaves the queue

Resets at the ports
===================

No port accepts a transfer while the logic behind it is in reset. Each reset
alone acts at the ports as follows; ``por_n`` does all of it at once and also
resets the persistent state.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Port
     - Core reset alone
     - Link reset alone
     - Ring reset alone
   * - Mesh RX
     - No new credits; flits on credits already granted are buffered and
       delivered after reset; RX activation not acknowledged during reset;
       an RX deactivation is completed
     - Unchanged
     - Unchanged
   * - Mesh TX
     - Request lowered; credits held are returned by LCrdReturn flits; STOP;
       request raised again after reset; error responses follow in RUN
     - Error responses for open near tracker entries
     - Unchanged
   * - Link TX
     - ``link_tx_active`` low; no flits; after the clear and both actives
       high, link-reset flit first
     - The same
     - Unchanged
   * - Link RX
     - No credits granted; flits discarded until the partner's link-reset
       flit
     - The same
     - Unchanged
   * - Pass-through
     - Two-cycle latency held
     - Unchanged
     - Unchanged
   * - Ring
     - Unchanged, ``RESET_STATUS`` bit 0 set
     - Unchanged, ``RESET_STATUS`` bit 1 set
     - Bytes forwarded unchanged; after reset a packet is taken once
       ``ring_in_valid`` has been low for a cycle
   * - Registers
     - Unchanged
     - Unchanged
     - Unchanged

Hold each reset input low for at least four cycles of every clock it resets,
with those clocks running. Each reset input passes a two-flop synchronizer and
one register that drives the domain's reset tree, so a domain leaves reset at
the third rising edge of its clock after the input rises, and the first cycle
after the reset is the one that begins at that edge. The first transfer after
each reset is accepted as follows:

- Mesh: a flit on a credit granted after the direction is in RUN again. By
  the third cycle after the core reset the bridge drives
  ``mesh_tx_linkactivereq`` high if ``mesh_tx_linkactiveack`` is low, and
  ``mesh_rx_linkactiveack`` high if ``mesh_rx_linkactivereq`` is high.
- Link: the partner's link-reset flit, on the first credit granted once both
  actives are high.
- Ring: a packet whose byte 0 arrives in the first cycle after the ring reset
  ends is served, because ``ring_in_valid`` was low in the last cycle of
  reset.

After power-on the accumulator clear takes 128 core cycles. Vector snoops that
arrive meanwhile wait in the far tracker.
