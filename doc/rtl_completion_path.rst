==================================
Completion path microarchitecture
==================================

The completion path turns completion entries, abort-walk steps and the translator's ring
operations into used-ring writes on the NoC port, and sends the punt and event messages of the
block. It runs on core_clk and is built from four units. ``completion_unit`` holds the
completion pipeline and the abort walk. ``noc_transmitter`` holds the credit counter, the port
choice and the output registers, and contains ``flit_queue`` (completion writes waiting for the
port) and ``message_formatter`` (punts and events).

Flops by unit, from the first synthesis of ``completion_path`` alone:

=======================  =====  ================================================================
Unit                     Flops  Main storage
=======================  =====  ================================================================
``completion_unit``        527  front and back records, used-ring address registers
``flit_queue``             792  six entries of 130 bits (flit and kind), pointers, room count
``message_formatter``      227  message register, held dropped completion, punt read state
``noc_transmitter``        138  ``noc_flit``, ``noc_kind``, ``noc_valid``, credits
=======================  =====  ================================================================

Completion unit
===============

Cycle table
-----------

Cycle 0 is the cycle in which the entry stands in the CQE crossing's read register with
``cqe_valid`` high. A register loaded "at edge n" holds its value from cycle n on.

=====  ==========================================================================================
Cycle  Work
=====  ==========================================================================================
0      The entry is checked and issued. ``cqe_pop``. At edge 1 the front record, ``ctx_rd_en``
       and ``ctx_rd_tag`` load.
1      ``ctx_rd_en`` and ``ctx_rd_tag`` stand at the context macro, which samples them at edge 2.
       The NVMe status is mapped and loads into ``front_status`` at edge 2. The operation's
       flits are added to the reserved room of the flit queue.
2      The macro reads. Its output is captured beside it at edge 3.
3      ``ctx_rd_data`` is valid. The back record loads at edge 4, from the context for a
       completion or from the front record for a translator operation.
4      ``ring_rd_queue`` is the back record's queue. The base, log2 size and used index are read,
       and the element address, the index address (base + 2), the next index and the used
       length are formed and load at edge 5. The status-byte flit is presented to the
       transmitter from the back record.
5      Status byte on ``noc_flit``. The element flit is presented. ``index_wr_en`` (or
       ``ring_wr_en`` for a ring setting), ``tag_free_valid`` and ``list_free_valid`` are high,
       so the table and the busy vectors change at edge 6.
6      Used element on ``noc_flit``. The index flit is presented.
7      Used index on ``noc_flit``.
=====  ==========================================================================================

A firmware completion uses the same cycles without the context read and without the status
flit, so its element leaves after edge 6 and its index after edge 7. A ring setting makes no flit
and writes base, log2 size and index through ``ring_wr_*`` in cycle 5.

Issues are at least three cycles apart, so at most one operation is in cycles 1 to 3 and at most
one in cycles 4 to 6. The unit therefore keeps a front record (loaded at issue, read in cycles 1
to 3) and a back record (loaded at edge 4, read in cycles 4 to 6) instead of one register per
stage. A six-bit shift register of valid bits tells which cycle each record is in.

Registers
---------

=======================================  ====  =============  ============================================
Register                                 Bits  Loads at       Holds
=======================================  ====  =============  ============================================
``stage_valid``                          6     every edge     an operation in cycle 1 to 6 (reset)
``front_*``                              158   issue          kind, tag, SCT and SC, and the operation
                                                              fields (queue, head, length, base, log2,
                                                              index)
``front_status``                         2     edge 2         mapped virtio status, IOERR for a walk step
``ctx_rd_en``, ``ctx_rd_tag``            9     every edge     context read request (enable reset)
``back_*``                               157   edge 4         kind, tag, queue, head, length, status or
                                                              ring base address, log2, index, status,
                                                              read flag, list valid and number
``element_address``, ``index_address``,
``index_next``, ``element_length``       176   edge 5         used-ring writes of this operation
``ring_wr_en``, ``index_wr_en``,
``tag_free_valid``, ``list_free_valid``   4    every edge     cycle 5 strobes (reset)
``status_turn``, ``element_turn``,
``index_turn``                           3     every edge     which flit is presented (reset)
``cqe_checked``, ``cqe_verdict``         2     every edge     held result of the entry's check (reset)
``op_wins``                              1     issue          the translator has the next turn (reset)
``walk_active``, ``walk_tag``            9     every edge     abort walk position (reset)
=======================================  ====  =============  ============================================

Issue
-----

An operation issues in a cycle in which none issued in the two cycles before and the flit queue
has room for every flit that it will make: three for a completion or walk step, two for a
firmware completion, none for a ring setting. Three sources compete, in this order:

#. the abort walk, while it runs,
#. the entry in the read register, when no walk is under way (``walk_busy`` low),
#. the translator's operation, when no walk is under way.

Entry and operation take turns when both wait (``op_wins``). An entry that fails its check
blocks the operation until it has been dropped. After issue nothing stalls: the context read,
the table cycles and the flit queue all have their slot.

The room is added to the queue's reserved count in cycle 1, from the front record. No other
issue can fall into cycles 1 or 2, so this is the same as reserving at issue, and it keeps the
issue decision out of the counter's path. A flit releases its room when it leaves on the port.

CID check
---------

The entry's CID (bits 111:96) is checked once, in its first cycle in the read register outside
a walk. The entry is good when the epoch (CID bits 15:8) equals the current epoch, the tag is set
in ``tag_busy`` and the tag is not in cycles 1 to 5 of the pipeline. The last term is needed
because ``tag_busy`` clears only at edge 6, so a duplicate right behind its original would
otherwise issue twice. The verdict is held while the entry waits for an issue slot or for the
event path. A check repeated later could pass a duplicate whose tag was freed and granted again
in the meantime. ``walk_start`` clears the held verdict, because the walk frees tags, and the
entry is checked again after the walk.

An entry that fails is popped as soon as the transmitter's drop register is free. It takes no
issue slot. The event carries reason 1 when the epoch differs and reason 2 otherwise, the CID,
and bits 127:64 of the entry. Its queue field is zero, because the queue is known only from the
context.

Status and used length
----------------------

=========================================  =================
NVMe status (SCT, SC)                      virtio status
=========================================  =================
0, 0x00                                    0 (OK)
0, 0x01                                    2 (UNSUPP)
0, 0x02                                    2 (UNSUPP)
0, 0x0B                                    2 (UNSUPP)
1, 0x80                                    2 (UNSUPP)
anything else                              1 (IOERR)
a walk step                                1 (IOERR)
=========================================  =================

The used length is the context's data length plus one for a read with status OK, and 1
otherwise. A firmware completion writes its own length.

Used-ring addresses
-------------------

In cycle 4 the element address is formed as ``base + {idx & (size - 1), 3'b100}``, which is
``base + 4 + 8 * (idx mod size)``, and the index address as ``base + 2``. The next index is
``idx + 1`` modulo 65,536. All three load at edge 5. The next completion of the same queue issues
three cycles later at the earliest, so it reads the table in its cycle 4 at least one cycle
after this one's write at edge 6, and no bypass is needed.

This is the longest path of the unit: the queue register of the back record, the table's read
mux in the request path, the mask and a 64-bit add with an 18-bit operand, all in one cycle.

Flits to the transmitter
------------------------

The presented flit is an AND-OR of three flits held in registers, chosen by ``status_turn``,
``element_turn`` and ``index_turn``, which are set one cycle ahead. The path from the pipeline
into the transmitter's bypass is therefore a few gates from registers.

==========  ============  ==============================================================
Flit        ``noc_kind``  ``noc_flit``
==========  ============  ==============================================================
status      1             63:0 status descriptor address, 65:64 status, rest zero
element     3             63:0 element address, 79:64 head index, 127:96 used length
index       2             63:0 base + 2, 79:64 next index, rest zero
==========  ============  ==============================================================

Abort walk
----------

``walk_start`` sets ``walk_active`` and starts ``walk_tag`` at 0. Each cycle the walk looks at
``tag_busy[walk_tag]``. A tag that is not outstanding (free, or still in cycles 1 to 5 of a
completion issued before the walk) is passed in one cycle. An outstanding tag waits for an issue
slot and room, and then issues as a synthetic completion with status IOERR through the same
cycles. The walk ends after tag 255. ``walk_busy`` is ``walk_start``, ``walk_active`` or a walk
step in cycles 1 to 6, so it falls once the index flit of the last step has been presented,
which is the cycle in which it enters the flit queue or leaves on the port. No entry is popped
and no translator operation issues while ``walk_busy`` is high.

With all 256 tags busy the walk takes about 900 cycles, limited by the flit queue's room.

NoC transmitter
===============

Port choice
-----------

A flit may leave when ``noc_open`` is high and the credit counter is not zero. A message that
has started is sent to its end first. Otherwise a completion write goes first, from the head of
the flit queue or, with the queue empty, straight from the pipeline (the bypass). A message head
goes only when no completion write is waiting. ``noc_open`` low stops every flit, including the
rest of a message, which then resumes where it stopped.

``noc_flit`` and ``noc_kind`` are registers loaded when a flit leaves, and ``noc_valid`` is
high for one cycle per flit. ``noc_kind`` is cleared in reset so that it is never unknown;
``noc_flit`` is not.

Credits
-------

``noc_credit`` is registered at the pin and added to the counter one edge later. The register
is held clear in reset, so a credit returned then is ignored. The counter starts at
``NOC_CREDITS`` and never exceeds it. A credit returned six cycles after its flit is usable
for the decision eight cycles after the flit was sent, so eight credits carry eight flits in
nine cycles.

Flit queue
----------

The queue holds six writes of 130 bits in entries with their own clock gates, and a count of
reserved room (flits issued and not yet sent). The depth is that of the protocol model. Room is
held from issue until each flit leaves, 5 to 7 cycles, so back-to-back completions issue one
every 3.5 cycles on average rather than one every three. Seven entries would allow one every
three cycles. The throughput target needs one every four.

Message formatter
-----------------

A message is built one flit at a time in ``message_flit``, from which the port takes it. A new
head is loaded only into an empty register, so ``punt_ready`` and ``event_ready`` do not
depend on the port choice, at the cost of one idle cycle between two messages. Three sources
take turns for the head: punts, malformed-packet events from the translator and dropped
completions, so none can hold back the others.

========  ============================================================================
Head      Fields
========  ============================================================================
punt      type 1, reason, queue, body count ``punt_count + 1``, head index, carried
          ``punt_count``, total ``punt_total``
event 3   type 2, reason 3, queue, head index field of the packet
event 1   type 2, reason 1 or 2, CID in 47:32, completion entry bits 127:64 in 127:64
or 2
========  ============================================================================

For a punt, each time the register's flit leaves the next body flit is loaded: the request
header first, then ``punt_rd_desc`` for rows 0 to ``punt_count - 1``. ``punt_rd_index`` is a
register and the row goes straight into ``message_flit``, because the chain buffer read takes
most of a cycle. One body flit a cycle is possible. ``punt_done`` is a one-cycle pulse after the
last row has been captured, when the slot is no longer read.

The dropped-completion register holds one event (CID, reason and entry bits 127:64), so an entry
that fails its check leaves the read register without waiting for the port.

Decisions
=========

The unit keeps the rules for the completion side in *Protocol models of the completion side*,
section "Rules the RTL must keep": the check refuses a tag held in cycles 1 to 5 and is made
once per entry, issues are three cycles apart and need room for every flit, room and credits
are released and spent only as a flit leaves, the counter adds the registered ``noc_credit``,
and the walk issues every busy tag once.

* The cycle table follows the decided completion pipeline. The element and index addresses
  and the next index are formed in cycle 4 and held in registers for cycles 5 and 6, so the
  flits presented in cycles 5 and 6 come from registers.
* Room is reserved in cycle 1 from the front record, which is equivalent to reserving at issue.
  The issue compares against the registered count, so a flit that leaves in the cycle of an
  issue frees its room for the next cycle only. This is one cycle more cautious than the
  pipeline model, and keeps the port choice out of the issue path.
* The CID check also refuses a tag in cycles 1 to 5, and its verdict is held until the entry
  leaves or a walk starts.
* Entries and translator operations take turns. A failing entry at the head blocks operations
  until it is dropped.
* No entry and no operation is taken while ``walk_busy`` is high, so the walk also covers the
  cycles in which its last flits are on their way.
* The pipeline model empties the read register at a pcie reset, but the crossing keeps an entry
  that is already in it. Such an entry is checked after the walk (``walk_start`` clears a held
  verdict) and is dropped as stale or not outstanding, since the walk has freed every tag and
  translation has not restarted yet.
* The event of a dropped completion has queue 0.
* A new message head waits for an empty message register. Message sources take turns.
* ``noc_open`` low pauses a message that has started.
* The flit queue is six entries deep.

Checks
======

A unit testbench, kept outside the repository, drives ``completion_path`` with models of the
context store, queue table, tag vector, chain buffer slot, translator and router, and predicts
every flit. It passes in Verilator and in the four-state simulator with these results:

* latency: status byte after edge 5, element after edge 6, index after edge 7, with the entry in
  the read register at cycle 0,
* throughput: 200 back-to-back completions in 700 cycles (3.5 cycles each, 6 flits in 7 cycles)
  with the router returning each credit six cycles after its flit,
* 400 mixed operations (completions, duplicates, stale epochs, firmware completions, ring
  settings, punts of 1 to 19 descriptors and events), random credit delays up to 40 cycles, and
  100 cycles with ``noc_open`` low,
* an abort walk over 52 busy tags with one completion in flight as it starts and one entry
  waiting in the read register.

Assertions check that the counter never exceeds ``NOC_CREDITS``, that no flit leaves without a
credit, that the flit queue is never written when full and never holds more than its reserved
room, and that every operation's queue is below ``NUM_QUEUES``.
