==============================
vblk_xlat integration notes
==============================

The block is one flat hardened macro, placed four times in the DPU, once in each
storage-emulation tile. These notes list what the tile and the chip must provide for it to work
as specified in *vblk_xlat ports and packet formats*.

Requirements on the tile
========================

* The NoC router's input port for this block must be reset by the same ``core_rst_n``. The
  block restarts with ``NOC_CREDITS`` credits and ignores ``noc_credit`` while in reset, so both
  ends of the link must restart empty.
* ``NOC_CREDITS`` must equal the depth of the router's input buffer for this port (8 by default).
* The router must return the credit for a flit within six core_clk cycles of the flit for the
  throughput target to hold. A slower return is safe but lowers the completion rate.
* The NoC must deliver this port's writes to one address in the order in which they were sent.
  The block sends the status byte and the used element before the used index that publishes
  them, and relies on that order reaching memory.
* The NVMe submission path must take the second beat of a submission entry whose first beat it
  has taken without waiting on the completion port. During a core reset the block finishes a
  started entry before it reopens ``cqe_tready``, so a receiver that waits for completions there
  would deadlock the flush.
* Each reset must be held low for at least four cycles of its own clock, with the clock running.
  The two resets may be asserted and released in any order.
* The PRP-list window (bits 63:21 of the list address) must route reads of the drive to this
  block's ``prp_`` port. The window base is set by a configuration packet.
* The fetch engine must not send a chain for a queue before the queue's configuration packet.
  A chain for a disabled queue is punted to firmware, not lost.

Requirements on firmware
========================

* Firmware configures each queue by a configuration packet on the descriptor stream, in stream
  order with the chains.
* Firmware must quiesce a queue (no requests outstanding) before it moves its used ring. Whether
  a completion racing with the move uses the old or the new ring is not specified.
* After a core reset firmware must send a queue's configuration packet before any firmware
  completion packet for that queue. The block refuses a firmware completion for a queue that has
  had no queue operation since reset, with a malformed-packet event, and the chain then stays
  unpublished until firmware sends the packet again.
* A punted chain is served by firmware, which writes the status byte itself and then sends a
  firmware completion packet. The block writes the used element and index, so the used index of
  a queue has one owner.
* A punt of a chain of more than 19 descriptors carries the first 19. Firmware reads the rest
  from the descriptor table with the head index and the next fields.

Physical hand-off
=================

The hand-off views are the routed database, GDS, netlist, extracted parasitics, Liberty for the
SS, TT and FF corners, LEF with the pin order, and the SDC, all built by ``make handoff``. Signals
use M1 to M7. A third of the M7 tracks over the block is left free, as vertical stripes, for the
chip's own routes. M8 and M9 carry power, and the M9 straps are the block's supply pins. Static IR
drop inside the block is held to 1.5% of the supply per rail, half of the 3% limit, and the other
half is left to the chip's grid, since the two drops add. The block's own drop measures 1.025%
(7.2 mV at the typical corner), with the M9 pins taken as ideal sources. The M8 mesh of the block
has a 5.4 um pitch and covers about 59% of its area.
