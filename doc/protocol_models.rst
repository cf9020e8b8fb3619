======================================
Protocol models of the completion side
======================================

The request and completion protocol of ``vblk_xlat`` was model-checked in Murphi before the RTL of
the crossings, the completion pipeline and the abort walk was written. There are two models in
``model/murphi``. The message model follows requests, submission entries, PRP list reads,
completions and NoC writes between the two clock domains, the guest and the NVMe side, with each
reset alone at any point. The pipeline model runs the completion pipeline one core_clk cycle at a
time with its tables. ``make model`` runs both through ``model/murphi/run.sh``, outside CI. Each
run must end within five minutes.

The models found five faults in the protocol as first decided. The fixed protocol is what the
models check now, and every rule below is one the RTL must keep.

Message model
=============

The model is asynchronous. Each step is one action of one side, so the two clocks may run at any
relative speed and a synchronizer may take any time to pass a value on.

* The core side has the tag allocator with its registered next-state search, two PRP lists, one
  queue, the SQ buffer, the completion unit with the epoch and busy checks, the abort walk and the
  NoC transmitter.
* The pcie side sends submission entries, accepts PRP reads and passes completions in.
* The SQ egress and CQE crossings are modelled with their pointers and both synchronized copies. A
  copy takes its source's value, except that after a clear it may take any value until it has
  caught up once, as a Gray pointer caught in a multi-bit jump does. The AR and R crossings are
  modelled as one-entry mailboxes that either side's clear empties.
* The NVMe device holds submitted commands, reads their lists, completes them in any order and may
  send a duplicate completion. It loses its commands at a pcie reset.
* The router buffer holds ``NOC_CREDITS`` flits and delivers them in order to guest memory. Its
  input port is reset with the core.
* The guest posts chains and reads the used ring. When the core is reset the driver takes what was
  published and posts the rest again.

A message that a side does not expect fails an assertion. The checks are:

=================  ==========================================================================
Kind               Check
=================  ==========================================================================
ownership          no tag or list granted while busy, one owner per busy list, an OKAY PRP read
                   only for the command that owns the list in the current epoch
data               no crossing entry read twice, overwritten or read past its depth; a status
                   byte only for the live request it belongs to; the element the guest reads
                   after the index names that request
order              status byte and element on memory before the index; indices consecutive
reset              no submission entry of the current epoch for a finished or aborted request
credits            credits plus flits in the router always equal ``NOC_CREDITS`` out of reset
progress           from every state every flush can end and every posted request can come back
                   (liveness), and no state without a next step
=================  ==========================================================================

Pipeline model
==============

The pipeline model follows the cycle table of the specification with its tables: tag busy
vector, context generation and queue per tag, used index per queue, the completion flit queue
with its reservation, the credit counter with the registered ``noc_credit``, and a router that
returns each credit at any time up to six cycles after its flit. A step is one cycle, and its
inputs are chosen freely: a completion of any busy tag (duplicates included) or of another epoch,
a translator grant, ring setting or firmware completion, a message, a credit, or a pcie reset that
starts the abort walk.

* The used index read at cycle 4 must equal the value of a reference that is updated at issue, so
  every earlier write back, ring setting or firmware completion of the queue is seen.
* Flits must leave status, element, index per operation and operations in issue order, with a
  firmware completion giving element and index only.
* A flit reaching the queue at cycle 5, 6 or 7 must find room, so no stage ever waits.
* The context read at cycle 3 must belong to the request that the completion answers.
* No request may be completed twice, and the walk must issue every busy tag once.

With ``MEASURE`` set, a valid completion waits in every cycle, no messages or operations compete,
and the router returns credits as late as it may. The model then checks that the used index
leaves at cycle 7 for every completion and that issues never fall behind one every four cycles by
more than eight cycles.

Runs
====

Sizes are set per run by ``run.sh``. The first table holds runs that must pass, the second runs
of the protocol as first decided, which must still find their counterexample.

.. table:: Runs that pass (4 threads)

   ==========================  ==================================================  ==========  =======
   Run                         Size                                                States      Time
   ==========================  ==================================================  ==========  =======
   messages_traffic            2 requests, 2 tags, 2 lists, 2 device slots,        3,529,669   60 s
                               1 pcie reset
   messages_core_reset         2 requests, 1 device slot, 1 core reset             628,755     7 s
   messages_resets             1 request, 2 core resets, 1 pcie reset              7,582,712   89 s
   pipeline_completions        2 tags, 2 credits, messages, 1 pcie reset           1,846,204   121 s
   pipeline_operations         1 tag, 1 credit, ring settings and firmware         6,402,560   255 s
                               completions, no messages
   pipeline_rate               8 credits, queue of 6, measuring                    141         0 s
   ==========================  ==================================================  ==========  =======

.. table:: Counterexamples of the first protocol

   ================================  ====================================================  ==========
   Run                               Assertion hit                                         States
   ================================  ====================================================  ==========
   messages_epoch_cleared            PRP list read by a command that does not own it       34,062
   messages_separate_synchronizers   SQ crossing replays an entry                          31,268
   pipeline_busy_check               completion issued twice for one request               6,325
   pipeline_late_check               context read returns another request                  147,964
   ================================  ====================================================  ==========

The whole set took 596 s. pipeline_operations is the closest to the limit of five minutes, so a
slower machine can time it out, which ``run.sh`` reports as a failure.

Every run uses one queue, a ring of two entries and a crossing depth of one entry, with pointers
counting to two. Larger sizes did not finish in five minutes: the message model with two
requests, two device slots and one core reset ran past 60 million states, and the pipeline model
with two tags, translator operations and 3 credits past 5 million.

Faults found and fixes
======================

Epoch cleared by a pcie reset
-----------------------------

The epoch lives in the pcie domain and a pcie reset clears it, while the core copies it only when
the core itself was reset. After power-on the epoch is 1. A pcie reset alone clears it to 0 and
the core keeps 1. A request gets tag 0 and list 1 with epoch 1 and its command reaches the device.
A core reset then steps the epoch from 0 to 1, the core copies 1, and a new request gets tag 0 and
list 1 again. The old command's list read is answered OKAY with the new request's entries, and its
completion would finish the new request.

Fix: the core copies the epoch at the end of every flush, as responder as well as requester. After
a pcie reset the device has lost every command of the old epoch, so reusing a value is safe.

Separate synchronizers for request and acknowledge
--------------------------------------------------

``flush_req`` and ``flush_ack`` of a domain crossed through separate synchronizers, which may
resolve one cycle apart, and a reset may cut a level short before the far side has seen it. In the
counterexample a core reset follows the power-on flush before the pcie side has seen the core drop
its request. The pcie side then sees the acknowledge fall and ends its flush, the core acts on the
stale pcie acknowledge, takes the old epoch without a step and answers the pcie request a second
time. A second core reset and a pcie reset follow. The pcie side acts on that stale core
acknowledge, clears its read pointer while the core still holds its write pointer at 1, and sends
the submission entry in the egress crossing a second time.

Fix: the request and acknowledge of a domain cross as one 2-bit value, and the far side acts only
on a value that has been the same for two cycles, so it never sees half of a reset. The handshake
synchronizers are not on the receiving domain's reset, so a domain leaving reset sees the other
side's request at once.

Reset shorter than the far side's synchronizer
----------------------------------------------

The fixed handshake still fails if a domain leaves reset before the far side has seen its request
rise and its acknowledge fall. The core then sees the pcie side's acknowledge of an earlier flush,
ends its flush at once, and replays an egress entry as above. The minimum reset of four core_clk
cycles (4.4 ns) is shorter than a pcie_clk synchronizer, which takes two to three pcie_clk cycles
(4 to 6 ns).

Fix: the core reset synchronizer holds the internal reset for at least eight core_clk cycles after
``core_rst_n`` rises. Four pcie_clk cycles (8 ns) already cover the core synchronizer, so the pcie
side needs no change.

Duplicate completion inside the pipeline
----------------------------------------

The issue check reads the registered ``tag_busy``. A completion frees its tag at cycle 5 and the
vector shows it free from cycle 6, so a duplicate that issues three to five cycles after the first
passes the check. It takes a second used slot and writes the status byte again.

Fix: the issue check also treats a tag as not outstanding while a completion or walk entry of that
tag is in stages 1 to 5. With issues three cycles apart there are at most two such entries.

Check repeated while a drop waits
---------------------------------

A completion that fails the check waits in the read register until the event path can take its
message. When the check was made again in every cycle, a duplicate that waited long enough found
its tag freed and granted to a new request, passed, and completed the new request with the old
request's context.

Fix: the check is made once, in the first cycle of the entry in the read register, and its result
is held until the entry leaves.

Decisions
=========

* The completion flit queue holds six flits. Reservation at issue and release as each flit leaves
  then allow exactly one completion every four cycles (the rate run). One every three cycles, the
  300 M/s of the plan, would need seven flits, with eight credits.
* Completions and translator operations share the issue slot round robin.
* A firmware completion's element and index flits leave at cycles 6 and 7, and a ring setting
  writes the queue table at cycle 5 and makes no flit.
* The abort walk skips a busy tag whose completion is in stages 1 to 5, since it frees itself.
* The flush controller acts in the cycle in which a synchronized request or acknowledge arrives. A
  pointer clear is made at least one cycle before the handshake edge that follows it, and a
  pointer copy's synchronizer is no slower than the handshake's, so a copy has settled when the
  edge is seen. Clearing a copy clears every stage of its synchronizer.
* A duplicate completion can be dropped only while its tag has not been granted again. A later one
  completes the new request, because nothing in the CID tells them apart. The device model sends
  duplicates only within that bound.
* After a core reset the pcie side sends submission entries until it sees the core request, up to
  one synchronizer latency. These carry the old epoch, and their completions are refused.

Rules the RTL must keep
=======================

#. The core copies the epoch at the end of every flush, as requester and as responder.
#. ``flush_req`` and ``flush_ack`` of a domain cross as one 2-bit value, acted on only when stable
   for two cycles. Their synchronizers are not on the receiving domain's reset.
#. The internal core reset lasts at least eight core_clk cycles.
#. Each flush controller acts in the cycle in which its synchronized input changes.
#. A pointer is cleared at least one cycle before the handshake edge that follows, and a cleared
   copy has every synchronizer stage cleared.
#. A responder raises its acknowledge only after its own pointers and copies are clear and what it
   owes is finished (SQ buffer emptied, AXI reads ended with SLVERR and ``prp_rlast``).
#. A responder reopens only when it sees the request low, and clears its copies again then.
#. The completion check refuses a tag held in stages 1 to 5 and is made once per entry.
#. Issues are at least three cycles apart and need room in the flit queue for every flit of the
   operation. Room is released as each flit leaves.
#. Credits are spent only as a flit leaves, and the counter adds the registered ``noc_credit``.
#. Translation restarts only after the abort walk, and the walk issues every busy tag once.

What the models leave out
=========================

* Data contents, PRP entries, status mapping and the submission entry fields. The status value of
  a completion is not followed.
* The two beats of a submission entry and the beats of an AXI burst. Both are single steps, so
  a burst ended with SLVERR is one step too.
* Credit return time in the message model, where the credit comes back with the delivery. The
  pipeline model covers it.
* More than one queue, rings larger than two, and configuration packets other than the ring
  setting. Punt and event messages are a fixed two flits in the pipeline model and one flit in the
  message model.
* Two requests together with core resets and two device slots. Each of these is checked with the
  others reduced, in the runs above.
* Translator operations with two tags in the pipeline model, and pcie resets with operations.
* The AR and R crossings' pointers, which are mailboxes here. The SQ and CQE crossings stand for
  the pointer protocol.
* A completion that names a tag the block has never granted in its epoch and that is granted
  before the check. It is indistinguishable from a real completion.
