=====================================
vblk_xlat ports and packet formats
=====================================

This note gives what is seen at the ports of ``vblk_xlat``: signals, encodings, ordering and reset
behaviour. Every multi-byte field is little endian, with byte 0 in bits 7:0 of its bus.

Parameters
==========

===============  =======  ====================================================================
Parameter        Default  Meaning
===============  =======  ====================================================================
``NUM_QUEUES``   22       virtqueues served (8 to 24); queue numbers 0 to ``NUM_QUEUES`` - 1
``NOC_CREDITS``  8        flits the router's input buffer holds for this block
===============  =======  ====================================================================

Tags (256), PRP lists (64 of 16 entries), the SQ buffer (64 entries) and the chain buffer (2 slots of
19 descriptors) are fixed.

Ports
=====

=====================  ====  =====  =========  ==========================================================
Port                   Dir   Width  Clock      Use
=====================  ====  =====  =========  ==========================================================
``core_clk``           in    1                 core clock, 900 MHz
``core_rst_n``         in    1      async      core reset, active low
``pcie_clk``           in    1                 NVMe side clock, 500 MHz
``pcie_rst_n``         in    1      async      NVMe side reset, active low
``desc_tdata``         in    256    core_clk   descriptor beat
``desc_tuser``         in    23     core_clk   packet kind, queue, chain head index
``desc_tlast``         in    1      core_clk   last beat of a packet
``desc_tvalid``        in    1      core_clk
``desc_tready``        out   1      core_clk
``noc_flit``           out   128    core_clk   flit to the tile's NoC router
``noc_kind``           out   3      core_clk   flit kind
``noc_valid``          out   1      core_clk   a flit is on ``noc_flit`` this cycle
``noc_credit``         in    1      core_clk   one credit returned per cycle high
``sqe_tdata``          out   256    pcie_clk   half of an NVMe submission entry
``sqe_tuser``          out   16     pcie_clk   NVMe submission queue number
``sqe_tlast``          out   1      pcie_clk   second half
``sqe_tvalid``         out   1      pcie_clk
``sqe_tready``         in    1      pcie_clk
``prp_araddr``         in    64     pcie_clk   AXI4 read address
``prp_arlen``          in    8      pcie_clk
``prp_arsize``         in    3      pcie_clk
``prp_arburst``        in    2      pcie_clk
``prp_arid``           in    8      pcie_clk
``prp_arvalid``        in    1      pcie_clk
``prp_arready``        out   1      pcie_clk
``prp_rdata``          out   256    pcie_clk
``prp_rresp``          out   2      pcie_clk
``prp_rlast``          out   1      pcie_clk
``prp_rid``            out   8      pcie_clk
``prp_rvalid``         out   1      pcie_clk
``prp_rready``         in    1      pcie_clk
``cqe_tdata``          in    128    pcie_clk   NVMe completion entry
``cqe_tvalid``         in    1      pcie_clk
``cqe_tready``         out   1      pcie_clk
``scan_en``            in    1                 scan shift enable; 0 in functional mode
``scan_in``            in    16                scan chain inputs
``scan_out``           out   16                scan chain outputs
=====================  ====  =====  =========  ==========================================================

Every input is sampled by a register and every output is driven by a register. The stream ports
follow AXI4-Stream and the PRP port follows AXI4: a transfer happens in a cycle in which valid and
ready are both high, and valid, once high, is held with its data until the transfer.

Descriptor ingress
==================

A packet is one or more beats, the last with ``desc_tlast``. ``desc_tuser`` is held constant
through a packet and read on its first beat. Bits that the tables do not name, and the reserved
field of the request header, are ignored.

===============  ===========================================================
``desc_tuser``   Field
===============  ===========================================================
1:0              kind: 0 chain, 1 configuration, 2 firmware completion, 3 reserved
6:2              queue
22:7             head index of the chain in the virtqueue
===============  ===========================================================

Chain beats
-----------

A chain carries one virtio descriptor a beat, in chain order: the request header descriptor,
the data descriptors and the status descriptor. The first beat also carries the 16-byte
request header that its descriptor points to.

==============  ===========================================================
``desc_tdata``  Field
==============  ===========================================================
63:0            descriptor address
95:64           descriptor length in bytes
111:96          descriptor flags (1 NEXT, 2 WRITE, 4 INDIRECT)
127:112         descriptor next index
159:128         request type, first beat only (0 IN, 1 OUT, 4 FLUSH)
191:160         reserved field of the request header, first beat only
255:192         start sector, first beat only
==============  ===========================================================

Bits 255:128 of later beats are ignored. The ``next`` field and the NEXT flag are not checked,
since the fetch engine has already walked the chain.

Configuration packets
---------------------

A configuration packet is one beat. Bits 7:0 hold the operation.

==========  ==================================================================================
Operation   Fields of ``desc_tdata``
==========  ==================================================================================
1, queue    8 enable, 11:9 LBA shift, 15:12 log2 of the ring size, 31:16 NVMe SQ number,
            63:32 namespace ID, 127:64 used-ring base address, 143:128 used index
2, window   127:64 PRP-list window base; bits 20:0 of the base are ignored
==========  ==================================================================================

A queue operation sets every field of the queue named in ``desc_tuser``. The LBA shift ``s`` makes
the logical block ``512 << s`` bytes. The ring size is a power of two from 1 to 32,768.

Firmware completion packets
---------------------------

A firmware completion is one beat. It asks the block to publish a chain that firmware has served
(a punted one) in the used ring of the queue named in ``desc_tuser``, with the head index of
``desc_tuser`` and the used length in bits 31:0. The block writes the used element and the used
index in the same way as for its own completions, so the used index has one owner. Firmware writes
the status byte itself before it sends this packet.

Malformed packets
-----------------

A packet of kind 3, a configuration packet with an unknown operation, a configuration or firmware
completion packet for a queue at or above ``NUM_QUEUES``, a firmware completion packet for a queue
that has had no queue operation since reset, or a configuration or firmware completion packet of
more than one beat is dropped whole and reported by an event message with reason 3.

Chain checks
============

A chain is translated only if it passes every check below. Otherwise it takes no tag and is punted
to firmware with the reason of the lowest-numbered parser check that fails, or, if all pass, with
the translator's reason.

======  =================  ===============================================================================
Reason  Name               The chain fails when
======  =================  ===============================================================================
1       unsupported type   the request type is not 0, 1 or 4
2       bad header         it has fewer than two descriptors, or the first has a length other than 16 or
                           the WRITE flag
3       bad status         the last descriptor has length 0 or lacks the WRITE flag
4       bad direction      any descriptor has INDIRECT; a data descriptor of a read lacks WRITE or one of
                           a write has it; a flush has data descriptors; a read or write has none
5       too long           it has more than 19 descriptors, or its data length exceeds 65,536 bytes
6       PRP alignment      a data descriptor has length 0 or an address not a multiple of 4; a data
                           descriptor other than the first starts off a 4 KiB page boundary; a data
                           descriptor other than the last ends off a page boundary
7       block alignment    (translator) a read or write whose start sector or data length is not a
                           multiple of the logical block of the queue
8       queue disabled     (translator) the queue is at or above ``NUM_QUEUES`` or not enabled
======  =================  ===============================================================================

The translator checks 8 before 7 and reads the queue's fields as set by every configuration packet
that came before the chain on the stream. A chain of more than 19 descriptors keeps its first 19 in
the chain buffer. Its later beats are accepted and dropped, and the punt message gives the chain's
full descriptor count, so firmware walks the rest from the descriptor table in guest memory.

NVMe submission entries
=======================

Each translated chain gives one 64-byte submission entry, sent as two beats: bytes 0 to 31 with
``sqe_tlast`` low, then bytes 32 to 63 with ``sqe_tlast`` high. ``sqe_tuser`` carries the queue's SQ
number on both beats. Entries leave in the order in which their chains arrived.

=========  ======================================================================
Dwords     Contents
=========  ======================================================================
0          opcode in 7:0 (0x02 read, 0x01 write, 0x00 flush), 15:8 zero, CID in 31:16
1          namespace ID of the queue
2 to 5     zero
6, 7       PRP1
8, 9       PRP2
10, 11     starting LBA, ``sector >> s``
12         15:0 NLB, ``(data length >> (9 + s)) - 1``; 31:16 zero
13 to 15   zero
=========  ======================================================================

A flush has PRP1, PRP2, LBA and dword 12 all zero. The CID is ``{epoch, tag}``, with the epoch in
bits 15:8.

PRP entries
-----------

The data descriptors are cut at 4 KiB page boundaries into a list of page entries: the first
entry is the first descriptor's address, and each later entry is the address of a page start. A
chain of ``n`` page entries gets PRP1 = entry 0 and

* PRP2 = 0 when ``n`` is 1,
* PRP2 = entry 1 when ``n`` is 2,
* PRP2 = the list address when ``n`` is 3 to 17, with entries 1 to ``n`` - 1 stored as entries 0
  to ``n`` - 2 of a PRP list.

The list address is ``{window[63:21], epoch[7:0], list[5:0], 7'b0}``, where ``window`` is the base of
the last window operation (zero after reset) and ``list`` is the list number, 0 to 63. A list of
16 entries stays inside one 128-byte block, so it never crosses a page.

Tags and lists are allocated by the block. Which free tag or list a request gets is not specified.
No two requests outstanding at once share a tag or a list.

PRP-list read slave
===================

The port serves reads of the lists. Writes are not part of the port.

* ``prp_arburst`` 0 (FIXED) and 1 (INCR) are served. WRAP and the reserved value get SLVERR on
  every beat, and so does a ``prp_arsize`` of 6 or 7. ``prp_arsize`` is 0 to 5; each beat returns the whole 32-byte aligned block that
  holds its address, on all 32 byte lanes.
* A beat's address decodes as byte 6:0 within list 12:7, epoch 20:13. Bits 63:21 are not decoded.
  A beat is OKAY when its epoch is the current epoch and the list is allocated; otherwise it is
  SLVERR. Entries of an allocated list past those that its request wrote read as
  undefined data. A read of a list before its submission entry has left the block can return any
  mix of the list's old and new entries, with OKAY.
* Each read returns ``prp_arlen`` + 1 beats with ``prp_rid`` equal to its ``prp_arid`` and
  ``prp_rlast`` on the last beat. Reads are answered in the order in which they were accepted,
  whatever their IDs. ``prp_arready`` is high while fewer than eight accepted reads have not yet
  presented their last beat.
* A read that races with the free of its list (the request's completion) may get either the
  entries or SLVERR: the order is free.
* Every SLVERR beat carries zero data.

NVMe completion entries
=======================

``cqe_tdata`` holds dwords 0 to 3 of a 16-byte completion entry. The block reads the CID (bits
111:96) and the status field (bits 127:113: status code 120:113, status code type 123:121) and
ignores the rest. Completions may arrive in any order.

==================================================  =================
NVMe status                                         virtio status
==================================================  =================
SCT 0, SC 0x00                                      0 (OK)
SCT 0, SC 0x01 (invalid opcode)                     2 (UNSUPP)
SCT 0, SC 0x02 (invalid field in command)           2 (UNSUPP)
SCT 0, SC 0x0B (invalid namespace or format)        2 (UNSUPP)
SCT 1, SC 0x80 (conflicting attributes)             2 (UNSUPP)
anything else                                       1 (IOERR)
==================================================  =================

A controller answers Invalid Field in Command when a command uses a field or feature that its
namespace does not support. The guest driver should then see an unsupported request rather than
a device error, so SC 0x02 maps to UNSUPP like an invalid opcode (since release 1.1).

A namespace that answers Invalid Namespace or Format (SCT 0, SC 0x0B) or Conflicting Attributes
(SCT 1, SC 0x80, command specific) will answer the same to every retry. A guest driver may retry
a request that ends in IOERR, so these two map to UNSUPP, which tells it that the request is not
supported, the way a host NVMe driver classes these two statuses (since release 1.3).

The status code type and the status code are both compared: SC 0x02 or 0x0B under any status code
type but 0, and SC 0x80 under any but 1, is an I/O error. The Do Not Retry and More bits are not
read. The used length follows the status as section Completion writes says.

A completion whose CID epoch is not the current epoch, or whose tag is not outstanding (a
duplicate or an unknown CID), is dropped and reported by an event message with reason 1 or 2.

NoC port
========

The port sends one flit a cycle. ``noc_kind`` tells the router what the flit is.

============  ============  ================================================================
``noc_kind``  Name          ``noc_flit``
============  ============  ================================================================
1             write 1        63:0 address, 71:64 one data byte
2             write 2        63:0 address, 79:64 two data bytes
3             write 8        63:0 address, 127:64 eight data bytes
4             message head   firmware message header (below)
5             message body   128 bits of message body
============  ============  ================================================================

Completion writes
-----------------

For each completed request the block sends three writes, in this order:

1. the status byte (write 1) to the status descriptor's address,
2. the used element (write 8) to ``base + 4 + 8 * (idx mod size)``, with the head index in data
   bits 31:0 and the used length in 63:32,
3. the used index (write 2) to ``base + 2``, with ``idx + 1`` (mod 65,536),

where ``idx`` is the queue's used index before this completion, which then becomes ``idx + 1``.
The used length is the data length plus one for a read whose status is OK, and 1 otherwise. A
firmware completion packet gives writes 2 and 3 only, with its own length. Completions of one
queue take consecutive used slots in the order in which the block handles them.

Firmware messages
-----------------

A message is a head flit followed by its body flits, with no other flit between them.

===========  ================================================================================
Head bits    Field
===========  ================================================================================
7:0          type: 1 punt, 2 event
15:8         reason: the punt reasons of the chain checks; for an event 1 stale epoch, 2 tag
             not outstanding, 3 malformed packet
20:16        queue (zero in an event 1 or 2)
31:24        number of body flits
47:32        punt: head index; event 1 or 2: CID; event 3: head index field of the packet
55:48        punt: descriptors carried (at most 19)
63:56        punt: descriptors in the chain (255 when more)
127:64       event 1 or 2: bits 127:64 of the completion entry; otherwise zero
===========  ================================================================================

Head bits that the table does not give for a message type are zero. A punt has 1 + ``n`` body flits: the request header (bits 255:128 of the first beat), then the
``n`` carried descriptors (bits 127:0 of each beat) in chain order. An event has no body.

Credits
-------

After reset the block holds ``NOC_CREDITS`` credits. It spends one for each flit and regains one
for each cycle in which ``noc_credit`` is high. It never sends a flit without a credit. The
router must return the credit for a flit sent in cycle ``t`` by cycle ``t + 6``; the throughput
target holds for any return time up to that. ``noc_credit`` is ignored while the core domain is in
reset.

Ordering
========

* Chains, configuration packets and firmware completions are handled in stream order. A
  configuration packet applies to every chain behind it and to none ahead of it. A used-ring
  change takes effect for completions handled after the packet reaches the completion pipeline;
  whether a completion of a request issued before the packet uses the old or the new ring is free,
  so firmware quiesces a queue before it moves its ring.
* Submission entries leave in translation order. Punt messages leave in stream order among
  themselves.
* The status byte and used element of a completion are on the port before its used index. The
  NoC must keep the order of the port's writes to memory, as *vblk_xlat integration notes*,
  section Requirements on the tile, states.
* Flits of different completions, punts and events interleave only at message boundaries.

Resets
======

Each reset pin is asynchronous and is sampled by a two-flop synchronizer in its own domain.
Counting the rising edges of the domain's own clock from the first one after the pin falls:

* a transfer on a ready port of the domain (``desc_tready``, ``cqe_tready``, ``prp_arready``) can
  be taken at edges 1 to 3, and none is taken from edge 4 on;
* the logic behind the ports enters reset at edge 4, so a transfer taken at edges 1 to 3 is lost
  with the reset, never taken by logic that is already in reset. A completion taken at edges 1 to 3
  of a pcie reset is the exception: it has one of the three outcomes of a completion taken before
  the reset;
* the domain's valid outputs (``noc_valid``, ``sqe_tvalid``, ``prp_rvalid``) are low from edge 5.

A reset must be held low for at least four cycles of its own clock, with the clock running.
Inside, the core reset is held for eight core_clk cycles after its synchronizer releases, so
that the pcie side always sees it. The pcie side closes ``cqe_tready`` and ``prp_arready`` for a
core reset when it sees the core's flush request, at the latest from the tenth pcie_clk edge after
``core_rst_n`` falls. A read accepted before then ends with SLVERR, and a completion accepted
before then is dropped with the flush, without an event.

==========================  ===============================================================================
Event                       Outcome at the ports
==========================  ===============================================================================
``core_rst_n`` alone        Every request in flight is lost, every queue is disabled and the window base
                            is zero, as at power-on. The epoch steps by one, so later completions
                            and PRP reads of the old epoch are refused (event, SLVERR). On the pcie side a
                            submission entry whose first beat was sent is finished, holding
                            ``sqe_tvalid`` until it is taken; entries already in the crossing
                            may still leave until the pcie side has seen the reset (one
                            synchronizer delay), carrying the old epoch; a read burst
                            already accepted is ended with SLVERR beats and ``prp_rlast``. The block
                            restarts with ``NOC_CREDITS`` credits, so the router's input port must be reset
                            by the same reset.
``pcie_rst_n`` alone        The NVMe side has lost its commands. Translation stops, the SQ buffer is
                            emptied, and every outstanding tag is completed with IOERR (status byte,
                            element and index as usual). Translation restarts after that walk. A
                            completion taken before the reset, or at its edges 1 to 3, has one of
                            three outcomes:
                            it completes its request with its own status before the walk; it is
                            still in the crossing, is dropped with the flush without an event,
                            and the walk completes its request with IOERR; or it waits in the
                            crossing's read register and is dropped after the walk with an event
                            (reason 1 or 2), its request completed by the walk.
                            Chains taken in the 16 core_clk cycles after the pin falls may be
                            translated before translation stops, and are then completed by the
                            walk.
both                        Power-on. Every queue is disabled and the window base is zero.
==========================  ===============================================================================

A transfer offered in the first cycle after a reset ends is taken once the port opens, not lost.

Flush handshake
---------------

A reset of one domain reaches the other as a flush request. The other domain closes its ports,
drains, clears its side of the crossings and answers. The requesting domain withdraws its request
once it has seen the answer, the answer is withdrawn in turn, and the ports reopen. Request and
answer each pass a two-flop synchronizer and are taken only when two samples in a row agree, so a
change made at one edge is taken at the fourth edge of the other clock after it. Between clearing
its pointers and its next handshake edge each side waits exactly two cycles of its own clock (the
settle time), so that the cleared pointers have passed their synchronizers first.

For a pcie reset that finds both domains open (``cqe_tready`` has been high since the last reset
of either domain ended), and that meets no core reset before the ports reopen, the handshake fixes
the edges below. As above, a port's value at an edge is the value that the edge samples. "The
n-th core edge after" an edge of pcie_clk counts core_clk edges strictly later than it, and the
other way round.

====  =========================================  ========================================================
Step  Event                                      Edge
====  =========================================  ========================================================
1     the pcie side raises its request           pcie edge 4 of the reset, called ``R``
2     ``desc_tready`` and ``noc_valid`` are low  from the 7th core edge after ``R`` until step 6
3     the core side answers                      the 11th core edge after ``R``, called ``A``
4     the pcie side withdraws its request        the 2nd pcie edge after the later of the 5th pcie edge
                                                 after ``A`` and the 4th pcie edge after ``pcie_rst_n``
                                                 rises, called ``W``
5     the core side withdraws its answer         the 5th core edge after ``W``, called ``U``
6     ``desc_tready`` is high                    from the 2nd core edge after ``U``
7     ``cqe_tready`` and ``prp_arready`` are     from the 7th pcie edge after ``U``
      high
====  =========================================  ========================================================

The core side takes the request at its 4th edge after ``R`` and stops the descriptor port, the NoC
port and translation at the 5th. It then drains for four cycles and settles for two, so it answers
at the 11th. The drain lasts longer while a request that translation has granted is still on its
way to the SQ buffer, and step 4 waits for the pcie side to leave its own reset when
``pcie_rst_n`` is held longer than the handshake, so each edge from step 3 on is the earliest.
The ports never reopen before the edges of steps 6 and 7. When no granted request is on its way
and the three-beat queue in front of the chain buffer is not full, they reopen exactly at them.
That queue fills only while the chain-buffer slot that the next packet needs is still taken.

A core reset goes through the same handshake with the sides exchanged. Its edges depend on how
long the pcie side takes to drain its reads and entries, and are not given here.

Performance
===========

Cycle counts are core_clk cycles, counted at rising edges.

* Throughput. With ``sqe_tready`` high, each completion returned within 200 cycles of its
  submission entry, list reads answered as they come and credits returned within six cycles, the block accepts a chain of
  three descriptors (header, one 16 KiB page-aligned data descriptor, status) every four cycles
  or better, measured over at least 200 chains after the first 20.
* Completion latency. The CQE crossing has a fixed latency: an entry accepted at a pcie_clk edge
  is read from the crossing at the third core_clk edge after it (two synchronizer stages, then
  the read register). That edge is cycle 0. Without contention (the pipeline idle, no message on
  the port, credits available), the status byte is on the port after edge 5, the used element
  after edge 6 and the used index after edge 7. The latency figure is the cycle of the used-index
  write, so it is 7, against a limit of 8.
