==========================
vblk_xlat specification
==========================

vblk_xlat sits in the storage-emulation tile of the DPU between the virtqueue fetch engine and
the NVMe submission path. It takes virtio-blk descriptor chains, turns each legal read, write or
flush into a 64-byte NVMe submission entry with its PRP list, and turns each NVMe completion
back into a virtio status byte and a used-ring element. Chains that it cannot translate go to the
tile's firmware unchanged. The block is hardened once and placed four times on the die.

The ports, packet formats and ordering rules are given in *vblk_xlat ports and packet formats*.
This note gives the structure behind them, the budgets and the physical plan.

Sizes
=====

=====================================  ==============================================
Item                                   Value
=====================================  ==============================================
Virtqueues (``NUM_QUEUES``)            22, chosen from 8 to 24 by the routed count
Tags (outstanding requests)            256, CID = {epoch[7:0], tag[7:0]}
PRP lists                              64 lists of 16 entries in four 256x64 SRAMs
Context store                          256 x 128 bits, one SRAM
SQ buffer                              64 entries of 512 bits in two 64x256 SRAMs
Chain buffer                           2 slots of 19 descriptors (header, 17 data, status)
NoC credits (``NOC_CREDITS``)          8
Largest translated transfer            65,536 bytes, 17 page entries
=====================================  ==============================================

The size that moves most with ``NUM_QUEUES`` is the queue table, about 140 flops and 330
synthesized cells a queue. Throughput does not depend on it. The plan was 16 queues. The count was
set from routed layouts (fill, taps and decaps aside), and it moved once the flow changed: with
scan chains ordered by location, 16 queues routed to 53,835 instances and 11 to 50,870; once the
chains were ordered by clock gate, which removed about 3,500 hold buffers, 11 queues routed to
46,809 and 18 to 22 queues to between 47,959 and 50,010. The count is 22, nearest the planned
50,000. The queue count record under runs/ has the figures.

RTL freeze
----------

The RTL is frozen at 22 queues. The outline that 52% starting utilization gives for the frozen
netlist (9,654 um2 of scan cells and 7,326 um2 of macros) is a core of 4,099 sites by 547 rows,
221.3 x 147.7 um, in a die of 227.8 x 152.0 um, 3:2 and wide west to east. The floorplan script
holds these numbers. Later RTL changes need a reason from a report, a review or a failing test,
named in their commit.

Clock domains
=============

=============  ==========  =======================================================================
Clock          Period      Logic
=============  ==========  =======================================================================
``core_clk``   1.111 ns    ingress, chain buffer, translator, tags, lists, contexts, SQ buffer,
                           completion pipeline, NoC transmitter, PRP pool and beat generation
``pcie_clk``   2.000 ns    submission entry port, PRP read port, completion port, epoch
=============  ==========  =======================================================================

The clocks are asynchronous. Four crossings join them, each a register FIFO with Gray pointers
and two-flop synchronizers (``sync_cell``).

==============  =============  =====  =======================================================
Crossing        Direction      Depth  Entry
==============  =============  =====  =======================================================
SQ egress       core to pcie   4      512-bit submission entry, SQ number in dword 13
PRP read data   core to pcie   4      256-bit beat with an error flag
PRP read        pcie to core   8      address, length, size, burst and ID of one read
request
Completion      pcie to core   8      128-bit completion entry
==============  =============  =====  =======================================================

The SQ egress entry is a whole submission entry, so the pcie side never starts an entry whose
second half is missing. The SQ number rides in bits 15:0 of dword 13, which every entry leaves zero,
and the pcie side clears that field as it sends the second beat. The storage of the two core-to-pcie crossings is written in the core
domain and stands just west of the east strip. The only other signals that cross are the flush
handshake (request and acknowledge in each direction) and the epoch, which changes only while
the core domain is flushing and is read after the flush.

Resets and the crossing flush
-----------------------------

Each reset pin is sampled by a ``reset_sync`` into its own domain, and every control register is
reset synchronously. A crossing's storage, its pointers and their synchronized copies are not on
the domain reset, because the far side would read a cleared pointer as a jump and could still be
sending an entry from the storage. They are cleared by a flush that the
two domains run with a four-phase handshake:

* A domain leaving reset holds its flush request high. The other domain stops its side of every
  crossing at an entry boundary, finishes what it owes, clears its pointers and raises its
  acknowledge.
* On the acknowledge the requester clears its own pointers, takes the epoch if it is the core
  domain, and drops its request. The responder then drops its acknowledge and reopens its ports.
* At power-on both domains request at once, and each also answers the other.

The handshake was model-checked before its RTL was written (*Protocol models of the completion
side*), and three rules come from that work:

* The request and acknowledge of a domain cross as one 2-bit value through one synchronizer, and
  the far side acts only on a value that two samples in a row agree on. These synchronizers are not
  on the receiving domain's reset, so a domain leaving reset sees the other side's state at once.
* The internal core reset is held for eight core_clk cycles after its synchronizer releases,
  because a shorter reset can end before the pcie side has seen it.
* A side clears its pointers two of its own cycles before its next handshake edge, so every stage
  of the far side's synchronized copy holds zero by the time the edge arrives.

What the responder finishes and what it drops:

===============  ==================================================================================
Responder        Before it acknowledges
===============  ==================================================================================
pcie domain      a submission entry whose first beat was sent is finished, holding ``sqe_tvalid``
                 until it is taken; every accepted read still owed beats is ended with SLVERR beats
                 and ``prp_rlast``, in order; the epoch steps by one
core domain      translation stops; requests that hold a tag reach the SQ buffer; the SQ buffer is
                 emptied; no completion or read request is taken; a pool read under way is dropped
===============  ==================================================================================

After a pcie reset the core domain then runs the abort walk: every outstanding tag is completed
through the completion pipeline with virtio status IOERR, and its list is freed. Translation
restarts only after the walk, so no request translated during the walk can be both failed to
the guest and sent to the drive. While a domain is in reset or a flush is under way no port
takes a new transfer. The NoC credit counter restarts at ``NOC_CREDITS`` with the core reset,
so the router's input port must be reset by the same reset (see *vblk_xlat integration notes*).

Epoch
-----

The epoch is an 8-bit counter in the pcie domain. It is cleared by the pcie reset and steps by
one each time the pcie domain answers a flush request of the core domain, so every core reset
gives a new epoch. The core domain copies it at the end of every flush, as requester and as
responder. Without the copy after a pcie reset, the cleared epoch could later step back to the
value that the core still holds, and a command of the old epoch would read a new request's list. Requests in flight
at a core reset are lost, so their late completions and list reads carry the old epoch: a
completion of another epoch is dropped and reported, and a list read of another epoch gets
SLVERR. A tag reused after a core reset therefore cannot be completed by its earlier owner's
command.

Request path
============

A request takes these steps.

#. ``desc_ingress`` registers the pins and decodes the packet kind.
#. ``chain_parser`` writes one beat a cycle into a free slot of the chain buffer and runs the
   parser checks (reasons 1 to 6) as the beats arrive, along with the page count and the PRP
   entries. Configuration, firmware completion and malformed packets also take a slot, so every
   packet reaches the translator in stream order.
#. ``translator`` takes one complete slot a cycle. For a chain it checks the queue (reason 8)
   and the block alignment (reason 7) against the queue's fields as set by every configuration
   packet ahead of it, takes a tag from the allocator's registered search result, writes the
   context, asks ``prp_builder`` for a list when the data spans more than two pages, and hands
   the 512-bit entry to the SQ buffer once the list is in the pool. A chain that fails a check
   takes no tag and is handed to the NoC transmitter as a punt.
#. ``sq_buffer`` writes the entry into its SRAMs, moves entries in order into the SQ egress
   crossing, and the pcie side sends each as two beats.

Tags and lists are granted from a search over the next-state vector: free and not granted this
cycle, or freed this cycle. The result is registered, so a grant uses last cycle's search, and two
grants in consecutive cycles always differ. The search is two levels of 16 x 16 find-first for the
256 tags and one level of 64 for the lists.

The final punt decision for alignment is made at the translator, because a configuration packet
that changes a queue's LBA shift may still wait ahead of the chain in the chain buffer. A chain of
more than 19 descriptors keeps its first 19, the rest of its beats are accepted and dropped, and
it is punted with its full count, so ``desc_tready`` never waits on a chain that cannot fit.

The translator is a fetch stage, which takes the next complete slot and registers its queue's
fields, and an issue stage, which grants the tag, the list and the context write and loads the
entry register in one cycle. A grant waits for the entry register to be empty, which keeps
``sq_ready`` out of the tag search, so requests of three descriptors issue every three cycles.
Configuration, firmware completion and malformed packets are applied at the fetch stage, once the
issue stage is empty. One punt is outstanding at a time, because the punt read port selects one
slot. An entry that needs a list is offered to the SQ buffer in the cycle in which the last list
row reaches the pool's SRAMs, long before the drive can see the entry.

Completion path
===============

A completion takes these steps, counted in core_clk cycles from the cycle in which it stands in
the completion crossing's read register.

=====  ==================================================================================
Cycle  Step
=====  ==================================================================================
0      issue: epoch and tag checked, flit queue room reserved
1      status mapped; tag registered beside the context SRAM
2      context SRAM read (wins over a translator write, which waits one cycle)
3      context registered at the macro
4      queue table read (used-ring base, size, used index); status-byte flit built
5      status byte on ``noc_flit``; element address formed; used index written back; tag and
       list freed
6      used element on ``noc_flit``
7      used index on ``noc_flit``
=====  ==================================================================================

The pipeline issues at most every third cycle, and only when the NoC transmitter's completion
flit queue (six flits) has room for every flit that the operation will make. Completions and
translator operations take the issue slot in turn. The room is reserved at issue,
so nothing stalls after issue. Credits are spent as flits leave, not at issue. The next completion
of the same queue reads the used index at its cycle 4, at least one cycle after the previous one
wrote it at cycle 5, so no bypass is needed.

Three other operations share the issue slots and the table cycles: a ring setting from a
configuration packet (no flits), a firmware completion (element and index, two flits) and an
abort-walk completion (three flits). A completion of another epoch or of a tag that is not
outstanding takes no issue slot and becomes a one-flit event message. A tag that is still in
stages 1 to 5 counts as not outstanding, because ``tag_busy`` shows the free only from cycle 6,
and the check is made once, in the entry's first cycle in the read register, and held while the
entry waits for the event path. Otherwise a duplicate completion could take a second used slot. A duplicate is recognised only
until its tag is granted again: after that it is indistinguishable from the new request's own
completion, because the CID names only the epoch and the tag.

The abort walk steps through the tags one a cycle and issues an IOERR completion for each busy
tag that is not already in the pipeline, at most one every three cycles. A flush clears the held
check of an entry left in the read register, and the entry is checked again after the walk, when
the walk has freed its tag, so it is dropped with an event and never completes the tag twice. No completion entry is
taken and no translator operation issues while it runs.

NoC transmitter
---------------

The transmitter holds the credit counter, the completion flit queue with its bypass, the punt
formatter and the event formatter. Completion writes go first, but a message (head and body)
once started is sent whole. A punt reads its descriptors straight from the chain buffer slot,
which is freed when the last body flit has been taken. ``noc_credit`` is registered, so a credit
returned six cycles after its flit is usable eight cycles after the flit was sent, and eight
credits then carry a flit every cycle, above the 0.75 a cycle that the throughput needs.

PRP read slave
==============

Reads arrive at pcie_clk, are tracked there (ID and length, up to eight), and cross to the core
domain. The core side splits each read into beats, checks the epoch and the list of every beat
against ``list_busy``, reads one 256-bit row from the four pool SRAMs (bank ``e mod 4``, row
``4L + e div 4``), and sends the beat back through the read data crossing. The pool's write port
from the PRP builder always wins, and a pool read waits a cycle when a write takes the port.

Memories
========

=====================  =====  ===================  ========================================
Macro                  Count  Size (um)            Use
=====================  =====  ===================  ========================================
``fakeram_256x64``     4      16.7 x 42.0          PRP pool
``fakeram_256x128``    1      16.7 x 84.0          context per tag
``fakeram7_64x256``    2      33.3 x 46.8          SQ buffer, bytes 0 to 31 and 32 to 63
=====================  =====  ===================  ========================================

All seven are single-ported and clocked by core_clk. Each is used through a wrapper
(``sram_256x64``, ``sram_256x128``, ``sram_64x256``), and read data is used only in the cycle
after a read. The simulation models are the project's own, because the kit's models OR a write
into the old contents and the kit ships none for the 64x256. The macros have a typical timing
view only, so every figure that rests on them is an estimate, and sign-off derates them by 10%.

PRP pool derivative
===================

The PRP pool derivative (level ``vblk_xlat_prp256``) keeps every port, register and timing seen at
the ports, and builds the pool on one ``fakeram7_256x256`` (33.25 x 84.0 um, 256 words of 256 bits,
single port, no bit write) through the wrapper ``sram_256x256``. Its pool is the module
``prp_pool`` of ``rtl/prp256/prp_pool.sv``, with the same ports as the four-bank pool, and its file
list (``design_prp256.json``) takes it and the wrapper in place of ``rtl/prp_pool.sv`` and
``rtl/sram_256x64.sv``. No file that the other configurations read differs.

=====================  =====  ===================  ========================================
Macro                  Count  Size (um)            Use
=====================  =====  ===================  ========================================
``fakeram7_256x256``   1      33.3 x 84.0          PRP pool
``fakeram_256x128``    1      16.7 x 84.0          context per tag
``fakeram7_64x256``    2      33.3 x 46.8          SQ buffer, bytes 0 to 31 and 32 to 63
=====================  =====  ===================  ========================================

* **Layout of the lists.** Entry e of list L is lane ``e mod 4`` of row ``4L + e div 4``, as in
  the four banks, so one 32-byte beat is one row of the macro: one access where the four banks
  took four macros in one cycle. The 64 lists of 16 entries fill the 256 rows (65,536 bits).
* **Writes.** The translator asks for a list only once its chain slot is complete (section Request
  path), and the builder then writes the list's rows from that slot in consecutive cycles, row 0
  first and each row once, with a lane mask of the entries that belong to the list. A row is
  therefore never written in two parts, which a macro without bit write could not merge. The
  derivative's pool asserts this order: a write of row r > 0 must follow the write of row r - 1 of
  the same list in the cycle before.
* **Lanes past the count.** A row write writes all four lanes, so the lanes past the list's count
  take the builder's lane registers of that cycle (entries of the same chain slot, or of an earlier
  chain in that slot) instead of keeping the row's older contents. Both are entries that *vblk_xlat
  ports and packet formats* (PRP-list read slave) leaves undefined. In a four-state simulation they
  can read as unknown where the four banks returned an earlier list's entries. A row whose mask is
  empty is not written, and the builder never issues one, because it writes only rows up to the
  list's last entry.
* **Port.** The write is registered beside the macro and takes the port in the next cycle, before
  any read, and a read is granted only in a cycle without a write, exactly as in the four-bank
  pool: ``rd_grant = rd_req && !write_valid``, with the data in the cycle after the grant. A read
  of a row in the cycle after its write therefore returns the new row. The one port carries one
  row write and one row read per request at one request every four cycles, 50% of its cycles, the
  same share as the four banks, which also shared one address and one grant.
* **Timing.** The macro's Liberty gives the same clock-to-output (218 ps) and input constraints as
  the other fakeram views, so the pool's paths keep their budget: the write data, address and
  enables are registered next to the macro and the read data goes straight into the read data
  crossing, as before.

Budgets
=======

Throughput
----------

The target is one three-descriptor request of up to 16 KiB every four core cycles, 225 M
requests a second.

=============================  ====================================  =====
Resource                       Load per request                      Use
=============================  ====================================  =====
Descriptor ingress             3 beats in 4 cycles                   75%
Context SRAM                   one write and one read in 4 cycles    50%
SQ SRAMs                       one write and one read in 4 cycles    50%
SQE port, 500 MHz              2 beats in 4.44 ns                    90%
PRP pool                       one row write and one row read        50%
PRP read data, 500 MHz         one beat for a 16 KiB list            45%
NoC port                       3 flits in 4 cycles                   75%
Completion pipeline            one issue in 4 cycles, 3.5 at most    86%
Tags                           256 outstanding                       1,024-cycle round trip
PRP lists                      64 outstanding                        256-cycle round trip, of
                                                                     which the block takes about
                                                                     21 cycles
=============================  ====================================  =====

Completion latency
------------------

The requirement is a used-ring write within 8 core cycles of the completion leaving the
crossing, without contention. The cycle table above gives the used-index write, which publishes
the element, at cycle 7. One cycle remains for a repeater stage on the way west.

Timing
------

At SS, 0.63 V and 100 C the core period of 1,111 ps loses about 105 ps to the flop's
clock-to-output, 30 ps to setup, 33.4 ps to the setup uncertainty (above the limit of 33.3 ps, 3%
of the period) and about 45 ps to a 5% derate of the data path. That leaves about 870 ps, or about
20 RVT or 25 LVT gate levels at the kit's SS delays (NAND2 43 to 52 ps, AOI22 58 ps, XOR2 64 ps).
The named risks are handled in the architecture:

* The context SRAM read (218 ps typical, 240 ps derated by 10%) is registered at the macro pins,
  and nothing else shares that cycle.
* The tag search uses last cycle's registered result, and the next-state term adds about two
  levels to a path of about 15.
* The 512-bit entry, the 256-bit list write and the completion fields are registered at both
  ends, and no wide bus carries logic across the block.

The four risks as measured on the 900 MHz layout of release 1.7 (r55), from its sign-off run and
``make closing-figures``:

=============================  ==============================================================  ===========
Risk                           Measured                                                        Limit
=============================  ==============================================================  ===========
Routing of the west-to-east    one overflowing track at global route and no router             none
buses with M7 partly reserved  violation in the final routes; track use in the channel
                               between the SRAM rows M2 14.9%, M4 30.6%, M6 22.2%; M7
                               outside the stripes 8.6%, inside 0
Context SRAM read on the       +888 ps from the read pins to their register, +743 ps           0 ps
completion path                from that register on, +470 ps into the address pins
                               (func, SS)
256-tag free-list search       +134.1 ps, 20 levels, ``back_tag`` to ``grant_tag``             0 ps
                               (func, SS)
Completion to used-ring write  7 core cycles on the bench, every completion the same           8 cycles
=============================  ==============================================================  ===========

Release 1.0 (r23) measured +108.6 ps and 16 levels on the tag search, and the same used-ring
latency.

The 1 GHz grade of release 1.4 times the same RTL at 1,000 ps with 30 ps of setup uncertainty, so
the same cones have about 108 ps less, about 760 ps, or about 17 RVT or 22 LVT levels. Synthesis
maps the deeper cones to LVT. On its layout of release 1.4 (r33) the four risks measured: one
overflowing track at global route and no router violation in the final routes, M4 33.4% in the
channel and no wire inside the M7 stripes; +763.1 ps from the context SRAM's read pins, +577.1 ps
from their register and +325.8 ps into the address pins; +94.1 ps and 21 levels on the tag search;
and 7 cycles to the used-ring write.

Unit notes
==========

The registers, stalls and decisions of each part are given in *Request path microarchitecture*,
*Completion path microarchitecture* and *Clock crossings and the pcie-side units*.

Test
====

Full scan uses SDFH flops with synchronous reset, 16 chains on ``scan_in[15:0]`` and
``scan_out[15:0]``, stitched by location after global placement. No chain mixes core_clk and
pcie_clk, and none ends on a synchronizer's first stage. Shift runs both clocks at 10 ns with
``scan_en`` high. Every register group with an enable is clocked through ``clock_gate``, an
integrated clock gate whose test enable is ``scan_en``.
