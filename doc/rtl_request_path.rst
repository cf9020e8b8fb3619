==============================
Request path microarchitecture
==============================

The request path takes descriptor beats from the west pins and turns them into submission
entries, PRP lists, contexts, punts, events and completion operations. It runs on core_clk and
is built from seven units. Beats move from ``desc_ingress`` into a slot of ``chain_parser``, the
``translator`` takes complete slots in stream order, and it draws on ``tag_allocator``,
``prp_builder``, ``context_store`` and ``queue_table``. The two-level find-first search that both
allocators use is the unit ``free_search``.

Flops by unit, from the first synthesis of ``request_path`` alone with 16 queues:

=================  =====  ==============================================================
Unit               Flops  Main storage
=================  =====  ==============================================================
``desc_ingress``   1,171  pin registers and three skid entries of 297 bits
``chain_parser``   7,115  2 slots of 19 rows, header, 16 page entries and a slot record
``queue_table``    2,176  136 bits per queue
``translator``       749  fetch and issue stages, entry, punt, operation and event registers
``prp_builder``      309  list busy vector, pool write registers
``tag_allocator``    265  tag busy vector and the registered search result
``context_store``    129  read data register at the macro
=================  =====  ==============================================================

Descriptor ingress
==================

Every ``desc_`` input goes straight into a flop. Data, user and last are captured through a clock
gate enabled by ``desc_tready``, and ``desc_tvalid`` goes into a flop of its own. A beat is in the
pin registers when both captured bits are high. The packet kind and the fields that the parser
checks are decoded from the pin registers and stored with the beat in the skid queue:

* the decoded kind, where kind 3, an unknown operation and a queue at or above ``NUM_QUEUES`` on a
  configuration or firmware completion packet all become malformed,
* the request type as a code (0 read, 1 write, 2 flush, 3 unsupported),
* length equal to 16, length zero, length above 65,536, WRITE and INDIRECT,
* address not a multiple of 4, start off a page boundary, end off a page boundary,
* the number of 4 KiB pages that the descriptor touches.

The skid queue has three entries and shifts toward entry 0, so the parser always works from a
register. ``desc_tready`` is a register. It is set for the next cycle when ``ingress_open`` is
high and the entries held after this cycle plus the current ``desc_tready`` come to at most two.
This assumes a transfer in every ready cycle, so the queue cannot overflow, and with the parser
taking a beat every cycle the rule keeps ``desc_tready`` high. ``desc_tready`` follows
``ingress_open`` one cycle later and is low during reset.

Chain parser
============

The chain buffer holds two slots. Each slot has 19 rows of 128 bits (bits 127:0 of each beat),
a 128-bit header (bits 255:128 of the first beat), page entries 1 to 16 as 52-bit page numbers and
a record written at the last beat. Every row, header, entry and record has its own clock gate.
Slots are filled and fetched alternately, which keeps stream order.

The parser takes one beat a cycle. A first beat waits only while the next slot is still busy.
Later beats are always taken, and beats past the nineteenth are counted and dropped. The checks
for reasons 1 to 6 are made on every beat, dropped ones included, so the lowest failing reason is
exact for long chains. Each reason is kept as a flag, and the translator picks the lowest.

* The data length is summed over data beats, saturating into an overflow flag. The last data
  descriptor is always one beat before the status beat, so the record at the last beat is taken
  from registers and the sum does not lengthen that cycle.
* A data descriptor that ends off a page boundary sets a pending bit, which becomes reason 6 only
  if another data descriptor follows.
* For a data beat that starts at page entry ``f`` and touches ``p`` pages, entries ``f`` to
  ``f + p - 1`` of the slot (those from 1 to 16) are written with the descriptor's page plus
  ``k - f``. The low four page bits and the offset carry at most once, so one 48-bit increment
  serves all 16 entries.
* PRP1 is read from row 1, and the status descriptor address is stored in the record.

Configuration, firmware completion and malformed packets take a slot like a chain, with their
first beat in row 0 and the header. A configuration or firmware completion packet of more than one
beat becomes malformed at its last beat.

A slot is busy from its first beat until it is released. It is complete from its last beat until
the translator fetches it, so a slot held for a punt or a list build is never fetched twice.

==========================  ====================================================
Slot released when          by
==========================  ====================================================
a chain without a list      the translator, in the cycle of its grant
a chain with a list         the PRP builder, in the cycle it reads the last row
a punted chain              ``punt_done``
any other packet            the translator, when the packet is applied
==========================  ====================================================

``punt_rd_desc`` and ``punt_rd_header`` are read combinationally from the slot held for the punt.
An index of 19 or more reads zero.

Translator
==========

The translator is a two-stage pipeline with an entry register behind it.

=====  ==================================================================================
Stage  Work
=====  ==================================================================================
fetch  takes the next complete slot in order when ``xlat_run`` is high and the stage is
       empty, and registers the queue's enable, LBA shift, SQ number and namespace ID
issue  holds the reason (parser flags, then 8, then 7), LBA, NLB, opcode, list need and
       PRP2 for two pages, all computed from the fetch registers
grant  tag, list, context write and entry register load, all in one cycle
=====  ==================================================================================

A chain with reason 0 is granted when a tag is available, a list is available if the data covers
three pages or more, ``ctx_rd_en`` is low and the entry register is empty. Waiting for the empty
register keeps ``sq_ready`` out of the tag search path and costs one cycle, so back-to-back
requests of three descriptors and 16 KiB issue every three cycles. The entry register holds the
non-zero fields of the 64-byte entry (opcode, CID, namespace ID, PRP1, PRP2, LBA, NLB) and the SQ
number. ``sq_valid`` rises with the grant when no list is needed. Otherwise it rises once the
builder has no row left to load, which is the cycle after the pool write of the last row.
``xlat_idle`` is low from a grant until the SQ buffer takes the entry.

A chain with a reason is moved to the punt registers when no punt is offered or under way. Only
one punt is outstanding, because the punt read port has one slot select. The slot stays held until
``punt_done``.

Configuration, firmware completion and malformed packets are applied at the fetch stage, and only
when the issue stage is empty. A chain ahead of the packet has then taken its queue fields and
its PRP2, so a queue or window change reaches only the chains behind it.

========================  =================================================================
Packet                    Action
========================  =================================================================
queue operation           writes enable, LBA shift, SQ number and namespace ID, and sends
                          ``OP_RING_SET`` with the used-ring base, log2 size and used index
window operation          sets the window base (bits 63:21)
firmware completion       sends ``OP_FW_CPL`` with queue, head index and length
malformed packet          sends an event with the queue and head index fields
========================  =================================================================

The operation fields that an operation does not use carry packet bits and must be ignored. When
``xlat_run`` is low the translator fetches nothing and grants, punts and applies nothing, so
requests already granted only move on to the SQ buffer.

Tag allocator and list allocator
================================

The tag allocator keeps a 256-bit busy vector. Each cycle it forms the next vector (busy or
granted this cycle, and not freed this cycle) and registers the first free tag of that vector,
found by a search of 16 groups of 16. A grant uses last cycle's result, and the grant is already
in the next vector, so grants in consecutive cycles differ. ``tag_busy`` is the busy register.
The list allocator in ``prp_builder`` works the same way over 64 lists with a single-level search.
Neither result is available in the first cycle after reset.

PRP builder
===========

On a grant with a list the builder loads the pool write registers with row 0 of the slot's page
entries in the same cycle, and one further row a cycle until the last. Entry ``e`` of the list is
page entry ``e + 1``, written as ``{page, 12'b0}``. The mask covers the entries below the list
length, so a list of 3 entries (16 KiB, page aligned) takes one write cycle and a list of 16 takes
four. The pool must complete a write in the cycle in which ``pool_wr_en`` is high.

Context store
=============

The macro inputs are driven combinationally from ``ctx_rd_en`` and ``ctx_rd_tag``, which come from
a register in the completion path, and from the translator's write. A read wins, though the
translator never writes in a cycle in which ``ctx_rd_en`` is high. The read data is captured at
the macro in the cycle after the read through a gated register, so a read request at cycle 1 gives
``ctx_rd_data`` at cycle 3.

Queue table
===========

Each queue has three gated register groups: the translator fields, the used-ring base with its
log2 size, and the used index. All of them clear at reset, so their gates also open during reset.
A ring setting and an index write to the same queue in one cycle leave the ring setting's index.
``ring_rd_*`` and the translator read are combinational reads of the registers. A queue at or
above ``NUM_QUEUES`` reads as zero.
