=======================================
Clock crossings and the pcie-side units
=======================================

The core and pcie domains meet in four register FIFOs near the east edge. Behind them the core
side keeps the SQ buffer and the PRP pool, and the pcie side keeps the port registers of the
submission, PRP read and completion ports. A reset controller runs the flush of the crossings after
either domain leaves reset, and holds the epoch.

Crossings
=========

Every crossing is an ``async_fifo``: a register array written in one domain and read in the other,
with a binary and a Gray pointer on each side and a two-flop ``sync_cell`` carrying each Gray
pointer across. The storage of each entry is clocked through its own ``clock_gate``, which opens
only for the entry under the write pointer. Both pointers are registers, so the synchronized value
never sees a glitch.

================  =========  =====  =====  ======================================  ====================
Crossing          Direction  Depth  Width  Entry                                   Storage stands
================  =========  =====  =====  ======================================  ====================
SQ egress         core to    4      512    submission entry, SQ number in dword    west of the east
                  pcie                     13 bits 15:0                            strip
PRP read data     core to    4      257    beat data and an error flag             west of the east
                  pcie                                                             strip
PRP read request  pcie to    8      34     address bits 20:0, length, size, burst  east strip
                  core
Completion        pcie to    8      128    completion entry                        east strip
                  core
================  =========  =====  =====  ======================================  ====================

The write side sees the free entries as ``DEPTH - (write - read)``, with the synchronized read
pointer turned back to binary. The read side has an entry while its Gray read pointer differs
from the synchronized Gray write pointer, so no conversion is on that path. The head entry is a
mux over the storage, indexed by the read pointer.

The read request crossing never fills, because the port tracks at most eight reads and the
crossing holds eight. An assertion in ``prp_read_slave`` checks this.

Completion crossing latency
---------------------------

The storage takes ``cqe_tdata`` at the pcie_clk edge that accepts the entry, and the Gray write
pointer moves at the same edge. The pointer passes the two synchronizer stages at the first and
second core_clk edges after it, and the read register (``cqe_valid``, ``cqe_data``) loads the entry
at the third. ``cqe_tready`` is a register meaning that an entry is free. It is computed from the
synchronized read pointer of the cycle before, so it can be late to rise but never wrong.

The read register is refilled in the cycle in which the completion pipeline pops it, so entries
can leave one a cycle. It is not reloaded while the core domain is closed, and an entry already in
it is left to the completion pipeline.

SQ buffer
=========

The buffer holds 64 entries in two ``sram_64x256`` banks (bank 0 bytes 0 to 31, bank 1 bytes 32 to
63) at the same row. Every submission entry has dword 13 zero, so the SQ number is written into bits
15:0 of that dword and travels with the entry through the SRAMs and the egress crossing. The sender
takes it out for ``sqe_tuser`` and sends zeros in its place. This saves a 64 x 16 register file and
the SQ number field of the crossing. An assertion checks that the field arrives zero.

* An accepted entry is registered beside the macros (``stage_entry``), and written in the next
  cycle. The staged write always takes the SRAM port first.
* The mover reads the oldest entry in any cycle without a write, when the egress crossing has
  room for it and for a read already under way. The read data goes straight into the crossing
  storage in the cycle after the read.
* ``sq_ready`` is a register. It is high when the stage will be free or written in the next
  cycle. While the core domain is closed it is held high and accepted entries are dropped at the
  clear, so that the translator can reach idle even with a full buffer.

A write and a read take one SRAM cycle each, so one entry every four core cycles uses half of the
port.

Submission entry sender
-----------------------

``sqe_sender`` loads ``sqe_tdata`` from the crossing head: bytes 0 to 31 first, then bytes 32 to 63
with ``sqe_tlast``. It starts an entry only while the pcie domain is open, and the entry stays in
the crossing until its second beat is loaded, so a started entry always has its second beat. A new
beat is loaded in the cycle in which the last one is taken, so the port can carry a beat every
pcie cycle.

PRP pool
========

The pool is four ``sram_256x64`` banks. Entry ``e`` of list ``L`` is in bank ``e mod 4`` at row
``4L + e div 4``, so one row read returns the 32-byte block of entries ``4r`` to ``4r + 3`` in bank
order, which is one read beat.

* A write from the PRP builder is registered beside the macros and always takes the port in the
  next cycle. Its mask selects the banks through their chip enables.
* A read comes from a register of the beat engine and is held until granted. It is granted in
  every cycle without a staged write, and its data is in ``rd_data`` in the next cycle.

PRP list read slave
===================

The slave is split at the crossings. ``prp_read_port`` runs on pcie_clk and ``prp_beat_engine`` on
core_clk.

Read port
---------

* ``prp_arready`` is a register, high while the domain is open and fewer than eight reads are
  owed beats. An accepted read is written into the request crossing and, with its ID and length,
  into an eight-entry tracking queue, both straight from the pins.
* The R registers load a beat in the cycle in which the last one is taken. ``prp_rid`` and
  ``prp_rlast`` come from the head of the tracking queue and its beat count, so reads are
  answered in the order in which they were accepted.
* While open, beats come from the read data crossing. A beat with its error flag set is sent as
  SLVERR with zero data.
* While closed, every beat still owed is sent as SLVERR with zero data, and the crossing is left
  to the flush. A read cut by a flush therefore ends with the right number of beats and
  ``prp_rlast``.

Beat engine
-----------

The engine takes one read at a time from the request crossing and moves one beat a cycle through
three register stages.

#. The current read holds the beat address, the beats left, the size and whether the read is
   bad. The next address of an INCR burst is the current one aligned down to the size plus the
   size. Only the offset within the 32-byte block is added, and its carry steps the block. A
   FIXED burst keeps its address. The next read is loaded in the cycle of the last beat, so
   reads follow each other without a gap.
#. The issue stage holds the pool row and the check result: the address epoch (bits 20:13) equals
   the core's epoch, the list (bits 12:7) is set in ``list_busy``, and the read is not bad. A beat
   that passes requests the pool, and waits while a write takes the port. A beat that fails skips
   the pool.
#. The data stage writes the pool data and the response into the read data crossing.

A beat moves into the issue stage only while the crossing has a free entry for it and for every
beat in the two stages ahead of the crossing. That room is registered, counting the beat that
moves in the same cycle, so the synchronized pointer stays off the address path.

WRAP, the reserved burst value and ``prp_arsize`` of 6 or 7 mark the read bad, so every beat of it
is SLVERR. The port contract gives sizes 0 to 5 only, so larger sizes are refused in the same way
as the bursts that it does not serve.

When the core domain closes, the engine drops its read and both stages, and writes nothing more
into the crossing.

Reset controller and crossing flush
===================================

``reset_control`` runs the flush of the specification in both domains, with one requester and one
responder state machine in each. It also holds the epoch, the core copy of it and the open signals
of both domains.

Domain resets
-------------

Each reset pin passes a ``reset_sync``. The pcie domain uses its output directly. The core domain
reset is held for eight more core_clk cycles after its synchronizer releases it, so that the pcie
side has seen the core request rise and its own acknowledge fall before the core acts on the
handshake. With the two synchronizer stages the internal core reset ends eleven cycles after
``core_rst_n`` rises. The internal resets assert two (pcie) and three (core) cycles after the pin
falls, because every flop has a synchronous reset.

Handshake
---------

Each domain has a request flop (set by its reset) and an acknowledge flop (cleared by its reset).
The two flops of a domain cross as one 2-bit value through one ``sync_cell``, followed by a register
that takes the value only when two samples in a row agree. A reset moves both bits at once, and
the far side never sees half of it. None of these registers is reset, so a domain leaving reset sees
the other side's state at once.

=====================  ============================================================================
State                  Action
=====================  ============================================================================
requester, wait ack    Set at reset, request high. On the acknowledge, clear own pointers, and in
                       the core copy the epoch.
requester, settle      Two cycles, then drop the request.
requester, wait low    On the acknowledge low the flush is over.
responder, idle        On the request, close the ports.
responder, close       After three cycles and once drained, clear own pointers. The pcie side steps
                       the epoch at the same edge.
responder, settle      Two cycles, then raise the acknowledge.
responder, acked       On the request low, drop the acknowledge and reopen. The core copies the epoch
                       and goes on to the abort walk.
responder, walk        Core only. ``walk_start`` is pulsed once no walk is running, and translation
                       waits until ``walk_busy`` falls. A new request closes the ports again.
=====================  ============================================================================

A domain is open when its requester is done and its responder is idle (the core also during the
walk). ``ingress_open``, ``noc_open`` and ``core_open`` are the same register, and ``xlat_run``
adds that no walk is pending. ``walk_busy`` must be high in the cycle after ``walk_start``.

* The three-cycle wait in the close state covers the ready registers at the ports, which follow
  the open signal one cycle late. A read or completion accepted in that cycle is handled by the
  flush like any other.
* The core is drained when ``xlat_idle`` is high. While closed, ``sq_ready`` is held high and the SQ
  buffer drops what it takes, so the translator can always reach idle. The clear empties the SQ
  buffer with the egress write pointer.
* The pcie side is drained when no read owes a beat and no submission entry has only its first
  beat loaded. Owed beats are sent as SLVERR while closed, so the flush waits only for
  ``prp_rready``.

Pointer clears
--------------

The crossing pointers are cleared by ``core_clear`` and ``pcie_clear``, which are high in the cycle
in which a state machine leaves the wait ack or close state, so the clear happens at the edge at
which the controller acts. The settle state puts two of the clearing side's cycles between the
clear and the handshake edge that follows it.

``sync_cell`` has no clear input, so a synchronized copy is cleared by its source. The source
pointer is cleared two cycles before the handshake edge, the copy passes two flops, and the
handshake passes two flops and the agreement register. Every stage of the copy therefore holds
zero when the far side sees the edge. Between its own clear and that edge a closed side may still
hold a copy of the other side's old pointer, and no closed side reads a copy: every port ready,
crossing write and crossing read is gated by the open signal, except the second beat of a started
submission entry, which reads the entry that its own read pointer holds.

Epoch
-----

The epoch is an 8-bit register in the pcie domain. The pcie reset clears it and the pcie responder
steps it at its clear. It reaches the core through a ``sync_cell`` and is copied at the end of every
flush, as requester (on the acknowledge) and as responder (on the request low). The step comes two
pcie cycles before the acknowledge rises, so the copy is settled when it is taken. After a pcie
reset alone the core copy becomes 0, which is safe because the drive has lost every command of
the old epoch.

Decisions
=========

These choices are not fixed by the port contract and are recorded here for the specification.

* The SQ number travels in bits 15:0 of dword 13 of the submission entry, so the SRAMs and the
  egress crossing hold 512 bits an entry.
* The read request crossing holds eight reads and the read data crossing four beats. A beat
  crosses with a one-bit error flag, not the two-bit response.
* ``prp_arsize`` of 6 or 7 gives SLVERR on every beat, like WRAP and the reserved burst.
* A PRP builder write lands in the pool one cycle after it is presented.
* While the core domain is closed the SQ buffer takes and drops every entry.
* A completion already in the read register when a pcie reset closes the core domain is left to
  the completion pipeline. Completions still in the crossing are dropped by the flush, and the
  abort walk completes their tags with IOERR.
* After a core reset the pcie side may start submission entries until it sees the core request,
  for up to one synchronizer latency. They carry the old epoch.
* The internal resets assert two (pcie) or three (core) cycles after the pin falls, and the core
  reset ends eleven cycles after ``core_rst_n`` rises. A port of the domain in reset closes one
  cycle after that, when its ready register sees the reset.
* A port of the other domain closes when that domain sees the flush request, about four core
  cycles and five pcie cycles after the pin falls. Reads accepted before then are ended with
  SLVERR, and completions accepted before then are dropped by the flush.
* Ready registers at the pcie ports and the room of the beat engine are computed from the
  synchronized pointer of the cycle before, so they can be one cycle late to rise.

Wrappers
========

==================  =====================================================================
Wrapper             Contents
==================  =====================================================================
``sram_256x64``     one ``fakeram_256x64`` macro
``sram_256x128``    one ``fakeram_256x128`` macro
``sram_64x256``     one ``fakeram7_64x256`` macro
``clock_gate``      one ``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``
``sync_cell``       two flops with nothing between them, no reset
``reset_sync``      the reset pin through a ``sync_cell``, inverted to an active-high reset
==================  =====================================================================

Read data of an SRAM is valid only in the cycle after a read, and every user registers it in that
cycle. The simulation models in ``sim/macros`` write plainly and leave the read data unknown after a
write or an idle cycle, so a user that reads it late fails in simulation. ``sim/macros`` also holds
a model of the clock gate cell for simulators that are given no cell library. The sign-off bench
takes that cell from the kit and the SRAM models from the macro entries of its configuration.
