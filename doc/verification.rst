===================
vblk_xlat test plan
===================

The block is verified at its ports by one self-checking SystemVerilog testbench, ``vblk_xlat_tb``,
which runs in Verilator (``--binary --timing``) and in the four-state simulator. Its expected
results come from a Python reference model written from *vblk_xlat ports and packet formats*.
Neither the bench nor the model looks inside the design, and neither depends on which tag or PRP
list the block chooses.

Reference model and cases
=========================

``model/vblk_model.py`` models the block at transaction level: queue and window operations, the
chain checks in their order of precedence, translation to the 64-byte submission entry, the PRP
entries and list, punt and event messages, firmware completions and the NVMe to virtio status map.
It keeps the per-queue state that configuration packets set, in stream order, so every chain is
judged against the packets ahead of it. It also notes which queues have had a queue operation since
reset, because a firmware completion for any other queue is a malformed packet. The generator resets
the model's state at each point of a case where the bench resets the core domain.

``model/gen_cases.py`` builds one case file for each run with the model and writes it to
``tests/cases/NAME.hex`` (``random_1.hex`` and ``random_2.hex`` for the random mix). The files are
generated and must not be edited by hand. To regenerate them::

    python3 model/gen_cases.py --num-queues 22

The cases are written for the top's default ``NUM_QUEUES`` of 22 and use every queue of it. Queue
numbers at and above ``NUM_QUEUES`` are derived from the option, so when ``NUM_QUEUES`` changes the
cases are regenerated with the new value.

The model's own tests, with values worked by hand from the port note, run with
``python3 -m unittest test_vblk_model`` in ``model/``.

Each line of a case file is one 320-bit record that the bench reads with ``$readmemh``.

===========  ===============================================================================
Bits         Field
===========  ===============================================================================
319:312      record code
311:288      argument (``desc_tuser`` of a beat, a packet number, a queue or a knob)
287:256      second argument (packet number and ``tlast`` of a beat, a count, a value)
255:0        data (a beat, an expected entry half, request fields, list entries or a flit)
===========  ===============================================================================

=====  ==================  =====================================================================
Code   Record              Use
=====  ==================  =====================================================================
01     beat                one descriptor-stream beat, driven in file order
02     idle                hold ``desc_tvalid`` low for a number of cycles
03     quiet               wait until every packet sent has its outcome at the ports
04     sync                pause the stream for a run's own reset or AXI sequence
05     inject              send a stale, duplicate or unknown completion, then wait until quiet
06     knob                change a setting of the port models (below)
07     wait                wait until every request sent has been submitted, or until N are
                           outstanding
08     release             complete the requests that hold one or two named PRP lists, while
                           every other completion stays held
10/11  entry halves        expected submission entry, CID and list address bits masked
12     request             status address, used length, head index, queue, list size, the
                           NVMe status to return and the virtio status it maps to
13     list                four expected PRP list entries
20/21  punt                expected head flit and each body flit
22     event               expected malformed-packet event
30     firmware            expected firmware completion (queue, head index, length)
40     queue               a queue operation that the model accepted, with its beat
=====  ==================  =====================================================================

Port models
===========

The bench drives each input port and models the peer behind it.

* The descriptor driver sends the case's beats in order, with optional gaps. It changes its
  outputs on falling edges and learns of each transfer from the rising edge before, so it never
  races the design's registers.
* The NVMe model takes submission entries (with optional backpressure), reads each PRP list over
  the AXI port as a controller would, and completes each command after a delay, in order or in a
  random order. It can hold all completions until released, or release only the requests that
  hold chosen PRP lists. It picks the status from the case.
* The AXI master issues the list reads and each run's own reads, up to eight ahead of their data,
  with optional ``prp_rready`` backpressure.
* The router model returns one credit for each flit after a set or random delay of 1 to 40
  cycles, holds credits when told to, and resets its input buffer with ``core_rst_n``.

The knobs are: completion hold, random completion order, completion delay range, list reads on or
off, credit delay range, credit hold (for good or for a number of cycles), ``sqe_tready`` and
``prp_rready`` duty in percent, descriptor gaps in percent, and a duplicate of every completion a
set number of pcie cycles after it. Random choices come from the bench's own generator, seeded by
``+seed``, so a run repeats exactly and does not depend on the simulator's ``$urandom``.

Checks in every run
===================

Scoreboard:

* Every submission entry equals the model's, field by field, with the CID and the list number
  and epoch of PRP2 masked. Entries must leave in stream order, and ``sqe_tuser`` must be the
  queue's SQ number on both beats.
* No two outstanding requests share a tag or a list. A tag or list is outstanding from its entry
  until the block takes the completion. All CIDs carry one epoch, and a list address carries the
  epoch of its CID, with bits 6:0 zero.
* Every list entry read back matches the model. Entries past those that the request wrote are not
  compared.
* Each completion is a status byte, a used element and a used index, with no other flit between
  them. The status byte goes to the request's status address with the mapped status. The element
  takes the queue's next slot, ``base + 4 + 8 * (idx mod size)``, with the head index and the used
  length. The index write goes to ``base + 2`` with ``idx + 1``. Slots of one queue are taken in
  the order in which completions appear.
* A queue operation moves the used ring for every completion of a chain or firmware packet behind
  it. A completion of an earlier chain may use the old ring or the new one, but once a completion
  has used the new ring, no later one uses the old.
* Firmware completions give an element and an index only, in stream order for their queue.
* Punt messages match the model's head and body flits and come in stream order. Malformed-packet
  events come in stream order. Completion events (stale epoch, tag not outstanding) match a
  completion that the bench sent, by CID, reason and bits 127:64 of the entry.
* After the run every request sent is completed exactly once, or lost in a core reset, and every
  punt, event and firmware completion has appeared.

Races with a reset are judged by the Resets section of the port note, because the far domain
learns of a reset only through the flush request.

* A request in flight at a core reset is lost. An entry of it may still leave if its first beat
  is taken by the tenth pcie edge after ``core_rst_n`` falls, and an entry whose first beat was
  taken before the reset must be finished whole and equal to the model's. A completion taken from
  the fall of ``core_rst_n`` until ``cqe_tready`` reopens is dropped without an event, and so is
  one already inside the block. A completion of the old epoch taken after that must give a
  stale-epoch event. A read taken before or during the reset may return its entries or SLVERR.
* A request outstanding at a pcie reset, or taken on the descriptor port within 16 core cycles
  after ``pcie_rst_n`` falls, may be completed by the abort walk with IOERR. It completes exactly
  once, and no entry of it appears after it has been completed.
* A completion taken before a pcie reset and not yet written has one of three outcomes. It
  completes its request with its own status, before the walk writes its first IOERR. Or it is
  dropped in the crossing without an event, and the walk completes its request with IOERR. Or it
  is dropped with an event (reason 1 or 2) after the walk, once every request that held a tag at
  the reset has been completed. Since the crossing is first in, first out, and has one read
  register, the bench also requires that, in the order in which they were taken, the completions
  of the first kind come first, then at most one of the third kind, then those of the second
  kind. An entry whose own status maps to IOERR and that gets no event is not placed in that
  order, because its two possible outcomes look the same at the ports.

Port rules:

* Valid is held with its data until ready on every stream and on both AXI channels, for the
  design's outputs and for the bench's own inputs.
* ``prp_rlast`` is on the last beat of each read, ``prp_rid`` follows the order in which reads were
  accepted, and no data comes without a read outstanding.
* The block never sends a flit without a credit. A credit returned at edge ``t`` counts for flits
  from edge ``t + 1``, the earliest that any design with registered inputs can use it.
* Each domain is checked at the edges of its own clock, counted from the first edge after its
  pin falls. Its ready outputs (``desc_tready``, or ``cqe_tready`` and ``prp_arready``) must be low
  from edge 4 and its valid outputs (``noc_valid``, or ``sqe_tvalid`` and ``prp_rvalid``) from
  edge 5, for as long as the pin is low. After the pin rises both stay low through edge 10 in the
  core domain, which holds its reset for the synchronizer and eight more cycles, and through edge 3
  in the pcie domain. The power-on reset is judged the same way, counted from the first edge.
* For a core reset, ``cqe_tready`` and ``prp_arready`` must be low from the tenth pcie edge after
  ``core_rst_n`` falls until the core domain is out of reset as above.
* For a pcie reset that finds both domains open and meets no core reset, the bench follows the
  flush handshake of the port note (Resets, Flush handshake) from the pin and the ports, counting
  each step in edges of its own clock. ``desc_tready`` and ``noc_valid`` must be low from step 2
  to step 6, and ``cqe_tready`` and ``prp_arready`` low until step 7. In the ten short resets of
  ``pcie_reset`` the block is idle, so the ports must also be high exactly at the edges of steps 6
  and 7.
* The bench prints how many edges each of these rules judged, and the reset runs fail if a rule
  judged none. It also prints how many pcie resets it followed through the handshake, and
  ``pcie_reset`` fails unless its ten short resets were judged to the edge.
* After both resets, no control output is unknown (in the four-state simulator).

A watchdog ends a run that passes 400,000 core cycles, or that sees no transfer on any port for
20,000 cycles. A run passes when its last line is ``BENCH PASS``. It stops after six scoreboard
failures, while port-rule failures are counted and the run goes on.

Runs
====

Each run is one plusargs entry. Findings are numbered as in the design review.

====================  ============================================================  ==================
Plusargs              Drives and checks                                             Covers
====================  ============================================================  ==================
``+test=workload``    240 three-descriptor 16 KiB chains, reads and writes on four  throughput
                      queues, with no gaps. The NVMe model takes every entry at     target, power
                      once, reads each list and completes 4 to 12 pcie cycles       workload
                      later. Credits come back 6 cycles after their flit.
                      Prints ``FIGURE cycles_per_request``.
``+test=latency``     Twelve single requests, each completed alone after a random   finding 7
                      delay. Requires the status byte, element and index at cycles
                      5, 6 and 7. Prints ``FIGURE used_ring_latency_cycles``.
``+test=translate``   Reads, writes and flushes with LBA shifts 0 to 3: PRP1 only,  translation, PRP
                      PRP1 and PRP2, lists of 3 to 16 entries, the 64 KiB chain of  lists
                      17 data descriptors at page offset 512, chains of two to
                      five descriptors of different page counts, addresses near
                      the top of the 64-bit space, noise in the ignored bits of
                      later beats, NVMe errors. Then every queue is configured and
                      used, with its own SQ number, namespace and ring size.
``+test=punt``        Every punt reason 1 to 8, ties between reasons, a chain of    chain checks
                      22, 23 and 302 descriptors, 64 KiB plus one page, zero
                      blocks and misaligned sectors, queues ``NUM_QUEUES`` and 31,
                      the last queue never configured and a disabled queue, with
                      translated chains between them.
``+test=config``      Queue operations between chains of the same queue while       finding 5
                      their completions are outstanding (ring moves, shift
                      changes, index near wrap, ring sizes 1 to 32,768), window
                      operations between list chains, firmware completions beside
                      block completions on the same queue, every kind of malformed
                      packet, with queue ``NUM_QUEUES`` as the first one out of
                      range. A firmware completion sent before any queue
                      operation must give event 3 and no write, and the same
                      packet after its queue is configured an element and an
                      index. A queue disabled by its last operation still takes
                      firmware completions.
``+test=completion``  Three rounds of 24 requests held, then completed in random    finding 4, case
                      order with twelve NVMe status values, then a duplicate, an    duplicate inside
                      unknown tag and two stale epochs (events). Then single        the pipeline
                      requests whose completion is sent twice, 1 to 6 pcie cycles   window
                      apart. Last, the status map rows below.                       status map
``+test=credit``      Credits held for 800 cycles while completions and punts wait  findings 3, 6,
                      and the stream stalls behind them, 32 back-to-back            case duplicate
                      completions of one queue with credits cut off mid-way, a      held behind the
                      completion sent twice while a 21-flit punt is stalled and a   event path
                      new request may take its tag, then credit delays of 1 to 40.
``+test=axi``         With eleven lists held: INCR and FIXED reads, sizes 0 to 5,   read slave
                      unaligned starts, reads into the next lists, bursts of up to
                      256 beats, WRAP and the reserved burst (SLVERR), undecoded
                      high address bits, eight reads ahead of their data with
                      ``prp_rready`` low, then random backpressure. With all lists
                      free: every list once and two other epochs (SLVERR, zero
                      data).
``+test=core_reset``  First a pcie reset with nothing outstanding. Then a core      findings 2, 3, 4,
                      reset with credits out, the CQE crossing full, entries held   case epoch after a
                      in the SQ crossing, a 16-beat read in flight and one entry    pcie reset alone,
                      between its beats while ``sqe_tready`` is low, which must be  case core reset
                      finished whole. Credits offered during the reset must be      between the beats
                      ignored. A configuration packet, an AR and a stale            of an entry, case
                      completion are offered in the first cycle after. Later        firmware
                      completions must give stale-epoch events, old list reads      completion after
                      SLVERR, and new CIDs the next epoch. Firmware completions     a core reset
                      then use the rings configured after the reset. A second
                      core reset with empty crossings follows, after which a
                      firmware completion for a queue configured only before it
                      must give event 3, and the same packet after the queue
                      operation an element and an index.
``+test=pcie_reset``  Pcie reset with the same crossings full and chains arriving   finding 2, case
                      during it. Every outstanding request must complete once,      reset arriving
                      with IOERR unless its own completion was taken before the     while a flush edge
                      reset, no entry of an aborted request may appear later, and   is still in its
                      chains waiting in the chain buffer are translated after the   synchronizer,
                      walk. A completion and a read of another epoch are offered    case completion
                      in the first cycle after. A second reset with empty           held in the read
                      crossings follows, and a firmware completion after it must    register at a
                      use the ring configured before it. Then three completions     pcie reset, flush
                      wait behind a stalled 21-flit punt, two in the flit queue
                      and one in the read register, when a third reset falls. The   handshake edges
                      held completions of both full resets are judged by the three
                      outcomes above, and the run fails unless one of them is
                      reported by an event after a walk. Then six rounds of: both
                      resets released
                      together and a core reset 2 to 17 cycles later, a chain, a
                      core reset 3 to 18 cycles after it and a pcie reset one
                      cycle after its entry leaves (or 40 cycles later), and a
                      chain that must be translated once. Last, ten pcie resets
                      of four cycles on an idle block, one in each tenth of a
                      core_clk cycle of phase between the clocks, with the flush
                      handshake judged to the edge, and a chain after them.
``+test=exhaust``     256 requests outstanding with two more waiting, then all      finding 1, SQ
                      completed back to back in random order. Then 64 lists held    buffer
                      with two more waiting, and released the same way. Then 240
                      list requests completed in random order after 40 to 500 pcie
                      cycles, so that lists are freed and granted in many
                      patterns. Then, with all 64 lists held, pairs of lists are
                      freed and taken again: every list against list 0, each
                      power of two below it and its neighbour below. Last,
                      submission entries refused for 600 cycles while 80
                      requests arrive, so that the SQ buffer fills.
``+test=random``      A random mix from the model (seed 1): every kind of request,  all
``+seed=1``           punts, firmware completions, malformed packets, queue and
                      window operations, injected completions and idle gaps, with
                      random backpressure on every port.
====================  ============================================================  ==================

``random_2.hex`` is generated too and runs with ``+test=random +seed=2`` outside the listed runs.

Figures
=======

``cycles_per_request`` is measured at the descriptor port. The bench notes the core edge at which
the last beat of each chain is taken, and divides the edges between chain 20 and chain 220 by 200.
The driver offers beats back to back, so the figure is set by ``desc_tready``. The run fails above
4.0.

``used_ring_latency_cycles`` follows the Performance section of the port note. The bench counts
core edges after the pcie edge at which the block took the completion entry. The third of them is
cycle 0. A flit seen at edge ``m`` was put on the port after edge ``m - 1``, so its cycle is
``m - 4`` in that count. The figure is the worst used-index cycle over the twelve samples. A core
edge that falls at the same instant as the pcie edge is counted as after it.

Running the bench
=================

The bench top is ``vblk_xlat_tb`` in ``tb/vblk_xlat_tb.sv``, with the modules
``tb/noc_router_model.sv``, ``tb/stream_hold_checker.sv``, ``tb/axi_read_checker.sv`` and
``tb/reset_port_checker.sv``. It reads ``tests/cases`` from the project's root and needs a time unit
of 1 ns with 1 ps precision. The
sign-off command adds ``+period_ns`` for ``core_clk``. The pcie clock is fixed at 2.000 ns. By hand,
with the RTL, the macro models in ``sim/macros`` and the bench listed in ``FILES.f``::

    verilator --binary --timing -Wno-fatal --top-module vblk_xlat_tb -f FILES.f -o sim
    obj_dir/sim +test=workload +period_ns=1.111

Each run ends with ``BENCH PASS`` or ``BENCH FAIL`` and a count of the failures. The lines before
it give the tallies of the run (requests, completions, punts, events, read beats, peak tags and
lists) and, for the two measured runs, the ``FIGURE`` line.

Status map rows
===============

The rows of the status map are checked in two short cases of their own. The completion run also
carries both at its end, the release 1.1 rows first, because sign-off allows twelve runs. Each case
uses queues 0 and 1. Its reads and writes complete in order, then its flushes, and then the reads
and writes are held and completed out of order.

* ``status`` holds the release 1.1 row. Reads and writes complete with SC 0x02 under SCT 0, 1, 2
  and 7, with SC 0x01, 0x03 and 0x00 under SCT 0, and with SC 0x02 under SCT 0 and the Do Not
  Retry bit set. Flushes complete with SC 0x02 under SCT 0 and 7.
* ``status_1_3`` holds the two release 1.3 rows. Reads and writes complete with SC 0x0B and with
  SC 0x80, each under SCT 0, 1, 2 and 7, with the neighbours SC 0x0A and 0x0C under SCT 0 and
  SC 0x7F and 0x81 under SCT 1, and with both new rows once more with the Do Not Retry bit set.
  Flushes complete with SCT 0 SC 0x0B, SCT 1 SC 0x80, SCT 7 SC 0x0B and SCT 0 SC 0x80.

The random runs draw SC 0x02 under SCT 0 among their statuses, but none of the release 1.3 rows.

``make status-run`` runs each case with the simulator on ``rtl/`` and on the RTL of the release
before its rows: ``status`` on the 1.0 RTL and ``status_1_3`` on the 1.2 RTL (copies of ``rtl/``
with the status map patches taken back out). It passes only if both runs on ``rtl/`` end in ``BENCH PASS``
and both older runs fail with a status byte of 1 where 2 is expected, so each case is seen to fail
on the table that it replaced. On the 1.2 RTL ``status_1_3`` stops at its sixth failure, and all six
are on SCT 0 SC 0x0B or SCT 1 SC 0x80. The same case with the 1.2 table as its expected statuses
passes on that RTL, so nothing else in it fails.

LBA shift 7
===========

At shift 7 the logical block is 65,536 bytes, so a read or write of exactly that length at a
sector that is a multiple of 128 is the only one translated. The short case ``shift_7`` holds:

* on queue 0 at shift 7, first a 512-byte read at sector 0 on head 0, then reads and writes of 512,
  4,096, 32,768 and 65,024 bytes, all punted with reason 7;
* a read and a write of 65,536 bytes, the write at page offset 512 with 17 page entries, both
  translated with NLB 0 and completed;
* 65,536-byte requests at sectors 0x3040 and 0x3081, punted with reason 7;
* on queue 1 at shift 6, 512 and 65,024 bytes punted, 32,768 and 65,536 bytes translated with NLB
  0 and 1, then the queue drained and moved to shift 7, where 32,768 bytes is punted and 65,536
  bytes translated.

The queue is drained before its move because the move sets used index 0 again on the same ring, so
an outstanding completion could take a slot of either ring at one address, which the bench cannot
tell apart. ``make status-run`` also runs ``shift_7`` on ``rtl/``, where it must pass, and on a copy
of ``rtl/`` with ``tests/cases/shift_7_wrap.patch``, which puts back the 4-bit shift sum of releases
1.0 to 1.6. There it must fail with a submission entry of NLB FFFFh where a punt is expected. The
first six chains fail in that way, and the run stops at its sixth failure.

What the bench does not check
=============================

* The length of the crossing flush after a core reset, which is not visible at the ports beyond
  the ready and valid rules above.
* Bits that the port note leaves undefined: flit bits above the data of a write.
* Bits that the port note gives as zero and the bench does not compare: head bits 23:21, bits
  63:48 of an event head, the queue field of a completion event, and the data of SLVERR beats of
  WRAP and reserved bursts and of reads that a core reset ends.
* The order of completion events among themselves and against punts and malformed-packet events.
* Whether the read slave accepts the full eight reads ahead of data. The bench requires at least
  one.
* The latency of completions that meet contention, and the latency in runs other than
  ``latency``. The throughput figure is taken only with the workload's settings.
* Resets in the random mix, and injected completions while other requests are outstanding (apart
  from the duplicate cases, which run with one request in flight).
* How long the ports stay closed after a core reset, or after a pcie reset that meets a core
  reset, and the exact epoch values, which depend on how the flushes of the two domains overlap.
* Which free list or tag the search picks. Only duplicates are seen, so a fault that picks another
  free list is invisible. The free-list pairs cover lists only, not the 256 tags.
* Entries past the end of a list, which the port note leaves undefined.
* Whether the walk has ended before the event of a held completion is judged only on requests whose
  entries had left before the pcie reset. A request translated but still in the SQ buffer at the
  reset is not known to hold a tag, so the bench cannot tell whether the walk has reached it.
* Scan shift, which has its own simulation.

Mutants
=======

Sign-off draws 30 mutants over the RTL and 20 more in control logic, against bars of 26 and 14 to
catch. The draw is the same in every run. The bench catches 28 and 19 of them. Four survived the
first runs. One of them is now caught, one is proved equal to the RTL, and two still survive. No
design or draw was changed for them.

The PRP pool derivative runs the same bench on its own RTL, so its draw covers its pool and
wrapper too. Two of its mutants lie there (the read address of the macro inverted, the macro's
chip enable inverted), and ``translate`` catches both. The rest of its draw gives the same
survivors, 6, 29 and 93, and the same rates (28 of 30 and 19 of 20). Its pool also asserts the
builder's row order, which the bench holds in every run.

======  ============================================  ======================================================
Mutant  Change                                        Status
======  ============================================  ======================================================
6       ``core_pair_seen[1]`` stuck at 0 in the       survives, no test or proof (below)
        epoch copy of ``reset_control``
29      bit 0 of ``page_count`` stuck at 1 in the     proved equal to the RTL by ``make mutant-proofs``
        lower bound of page entry 9 in
        ``chain_parser``
90      the settle count of the core responder one    caught by ``+test=pcie_reset``
        cycle shorter
93      the upper bound of page entry 2 in            survives, no port shows it (below)
        ``chain_parser`` stuck true
======  ============================================  ======================================================

Mutant 90 makes the core side answer the pcie side's flush request at its 10th edge after the
request, not the 11th (port note, Resets, Flush handshake). The bench follows every pcie reset
that finds both domains open through the handshake, and fails when a port opens before its edge. With the change applied to a copy
of the RTL, ``pcie_reset`` failed with 26 port errors at six of its pcie resets in
Verilator, two of them among the ten short ones, and it failed in the four-state simulator too. The
unchanged RTL passes both. The other runs do not see the change.

Mutant 29 compares 9 with ``page_count`` whose bit 0 is forced to 1. Since 9 is odd, the result
is the same for every value. ``make mutant-proofs`` applies the change
(``tests/cases/mutants/29.patch``) to a copy of ``rtl/``, synthesizes ``chain_parser`` from it and
proves it equal to the unchanged module, register by register. The proof ends with exit 0 in under
a minute from an empty build folder, and the target fails on any other exit.
``make mutant-proofs-fault`` makes the same change on page entry 8, where it is a real fault, and
passes only when that proof fails with a difference (exit 1) or with no answer (exit 2). Both
endings were seen on a loaded machine.

Mutant 6 copies the synchronized epoch in every cycle in which the core side waits for the pcie
side to withdraw its flush request, not only in the last. The copy can differ from the original
there, because the pcie epoch restarts at 0 with a pcie reset. In that state the descriptor port,
the NoC port, translation and list reads are stopped, a completion in the read register was judged
before the ports closed, and both designs copy the epoch again as the wait ends. No sequence
of port events that tells the two apart was found. These proofs did not pass:

* ``reset_control`` alone, register by register: exit 1. Its ``epoch`` output does differ in
  that state.
* ``reset_control`` alone, both designs from reset: exit 1, with a trace at ``epoch[2]``.
* The whole block against the RTL, with the settings of the netlist proof (registers free, any
  power-up state): exit 1 after 14 minutes. The checker named a difference at ``noc_flit[8]``
  (in a message head, bit 0 of the reason) after 6,272 frames, but could not give a trace, and
  that mode also lets the changed block start in states that no reset reaches.
* The whole block from a reset of both pins: exit 2 (no answer) after 12 minutes, when its search
  budget of 900 seconds was spent.

Mutant 93 writes page entry 2 on every data beat while the chain so far spans at most two pages.
A chain of three or more pages writes entry 2 again, with its right value, on the beat that
reaches it, and a chain of one or two pages gets no list. So the wrong value is never read, and no
port shows it. The bench has nothing to check, since the entry holds the right value whenever it
is read. A proof of the whole block from a reset of both pins ended with exit 2 (no answer) after
12 minutes. The checker found the changed clock-gate enables of page entry 2 in both slots, but no
run in which a port showed them.
