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
* The NoC must make this port's writes visible in memory in the order in which they were sent,
  whatever their addresses. The block sends the status byte and the used element before the used
  index that publishes them and has no write acknowledgement, so only the NoC can keep that order
  to memory.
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

Changes in release 1.7
======================

Release 1.7 mends the block-alignment check at LBA shift 7. On a queue at shift 7 (64 KiB logical
blocks) a read or write whose data length is not 65,536 bytes is now punted to firmware with
reason 7, as section Chain checks of *vblk_xlat ports and packet formats* states. Releases 1.0 to
1.6 translated it with NLB FFFFh, which asks the drive for 65,536 blocks (4 GiB) whatever the
buffer. Queues at shifts 0 to 6 and every other behaviour at the ports are unchanged, so firmware
sees more punts only on a queue that it sets to shift 7.

* Every configuration is a new layout of the mended RTL, from synthesis on. For the 900 MHz grade
  this ends the metal-only change of release 1.3: every mask is new, base layers included, and
  all 918 spares are free again.
* The abstracts and pin orders of all four configurations are byte-identical to release 1.6's, so
  each fits the slot that it had.
* The timing models are renewed, and are now written with each gate input read from its own table
  (section Timing views). A chip must read the 1.7 models of its configuration.
* The GDS, netlist, SPEF and routed database are new files, and ``MANIFEST.txt`` names release 1.7.
* Setup at SS and hold at FF are +99.6 and +8.9 ps in the 900 MHz grade (1.6: +111.0 and +8.6),
  +82.4 and +9.8 ps in the 1 GHz grade (+93.1 and +8.8), +97.5 and +9.2 ps in the compact
  derivative (+100.8 and +9.7) and +98.3 and +8.6 ps in the PRP pool derivative (+118.4 and +9.1).
  Every configuration still meets its limits.
* In the 1 GHz grade the second level of the ``scan_en`` buffer tree is a ``BUFx16f``, sized up by
  the flow because its loads passed 300 ps of slew at SS.

Changes in release 1.6
======================

Release 1.6 adds the PRP pool derivative, an answer to the chip's question whether the translator
can use fewer, wider SRAMs. It builds the PRP pool on one ``fakeram7_256x256`` instead of four
``fakeram_256x64`` banks, so it has four SRAM macros instead of seven, with the 900 MHz
constraints, the 900 MHz grade's die (227.826 x 152.010 um) and the same pins. Its abstract has the
same SIZE, PIN sections and pin order as the 900 MHz abstract (``make handoff-check GRADE=prp256``
compares them), so the chip can put either into the same slot. Firmware, the guest driver and the
drive see no difference: every port, register and timing at the ports is as *vblk_xlat ports and
packet formats* states. The 900 MHz grade, the 1 GHz grade and the compact derivative stay releases
1.3, 1.4 and 1.5 byte for byte.

The derivative's views are its own, with the macro name ``vblk_xlat``:

===============================  ======================================
View                             PRP pool derivative
===============================  ======================================
Hand-off folder                  ``build/handoff_prp256``
Abstract and pin order           ``views/prp256/vblk_xlat.lef``,
                                 ``views/prp256/vblk_xlat_pins.txt``
Timing models, SS, TT, FF        ``views/prp256/vblk_xlat_{ss,tt,ff}.lib``
GDS, netlist, SPEF, SDC, DEF     in its hand-off folder
===============================  ======================================

Its SRAMs, whose layouts the chip merges:

=====================  =====  =================  ====================================
Macro                  Count  Size (um)          Instance
=====================  =====  =================  ====================================
``fakeram7_256x256``   1      33.25 x 84.0       ``u_prp_pool.u_pool.u_macro``
``fakeram_256x128``    1      16.72 x 84.0       ``u_request.u_context_store.u_memory.u_macro``
``fakeram7_64x256``    2      33.25 x 46.8       ``u_sq_buffer.u_high_bank.u_macro``,
                                                 ``u_sq_buffer.u_low_bank.u_macro``
=====================  =====  =================  ====================================

Timing, power and drop, from the derivative's sign-off run against release 1.5's 900 MHz grade:

* Setup at SS is +118.4 ps (+111.0 ps), and hold at FF +9.1 ps (+8.6 ps). pcie_clk keeps +275 ps of
  setup at SS (+435 ps), set by the ``prp_rready`` input path. The timing models hold the
  derivative's own arcs.
* The core_clk tree inserts 330 to 371 ps at SS (294 to 345 ps) and the pcie_clk tree 248 to 257 ps
  (245 to 251 ps). *Clock insertion delay* in *vblk_xlat integration figures (PRP pool derivative)*
  gives the figures that the chip balances to.
* Power on the bench workload at TT is 44.5 mW (52.3 mW), of which the SRAMs take 37.5 mW. Both
  figures count the 27 mW that the locked limits give the macros for the drop (12 mW for the pool,
  5 mW for each of the others, and 4 x 3 mW for the banks in the 900 MHz grade), which is the same
  in both. The rest comes from the kit's SRAM views, which charge every macro the same clock energy
  (2.4 mW at 900 MHz) and leakage (0.129 mW) whatever its size, so three macros fewer save about
  7.8 mW there. Leakage is 0.534 mW (0.920 mW).
* The workload run reads and writes the pool 240 times each, one row per list beat, where the four
  banks took 960 reads and 720 writes.
* The drop is 0.888% at most (1.065%), with its worst place on the pool, within the block's goal of
  1.5%.
* The derivative has 49 spare clusters of its own, none used, and every functional cell lies within
  30 um of a full cluster.

Changes in release 1.5
======================

Release 1.5 adds a compact derivative of the 900 MHz block for a smaller slot. It is the same RTL
(that of releases 1.3 and 1.4), the same constraints at core_clk 1.111 ns and pcie_clk 2.000 ns, and
the same ports on the same edges in the same order, laid out in a 3:2 die sized for 70% starting
utilization: 198.018 x 132.030 um (26,144 um2) against 227.826 x 152.010 um (34,632 um2), a
quarter less in each of the four tiles. Firmware and the guest driver see no difference, and the
900 MHz and 1 GHz grades stay releases 1.3 and 1.4 byte for byte.

The derivative's views are its own, with the macro name ``vblk_xlat``:

===============================  ======================================
View                             Compact derivative
===============================  ======================================
Hand-off folder                  ``build/handoff_compact``
Abstract and pin order           ``views/compact/vblk_xlat.lef``,
                                 ``views/compact/vblk_xlat_pins.txt``
Timing models, SS, TT, FF        ``views/compact/vblk_xlat_{ss,tt,ff}.lib``
GDS, netlist, SPEF, SDC, DEF     in its hand-off folder
===============================  ======================================

The chip must take every view of the derivative from its folder. Its abstract differs from the
900 MHz abstract in these ways only:

* SIZE is 198.018 x 132.030 um. Each of the 1,215 pins keeps its name, its edge and its layer (M4
  and M6 alternating on the west and east edges, M5 on the north and south edges, M9 for the
  supplies), and the pins of each edge come in the same order. Their positions are spread over the
  shorter edges: 0.34 um a pin on each layer of the east edge and 0.62 um on the west edge, against
  0.39 and 0.71 um. ``make handoff-check GRADE=compact`` holds the pin order to the 900 MHz pin
  order with ``scripts/pin_order_compat.py``.
* The M7 stripes reserved for the chip start at the west die edge with the same period of
  21.504 um, so there are 9 whole stripes and a part stripe of 24 tracks at the east end (1,032 of
  the die's 3,094 M7 tracks). The abstract leaves them open and blocks every other layer.
* The supplies come in on 9 pairs of M9 straps instead of 10.

Timing, power and drop, from the derivative's sign-off run against release 1.4's 900 MHz grade:

* Setup at SS is +100.8 ps (+111.0 ps), and hold at FF +9.7 ps (+8.6 ps). The timing models hold
  the derivative's own arcs.
* The core_clk tree is shorter: 268 to 317 ps at SS (294 to 345 ps), because the large clock gates
  are ``ICGx8DC`` and drive their leaves with one level less (section Compact derivative of
  *vblk_xlat floorplan, grid and timing*). The pcie_clk tree inserts 194 to 212 ps (245 to 251 ps),
  with 17 ps of skew instead of 5 ps. These figures count the port's driver and the 5% derate, as
  in *Clock trees of the two grades*. *Clock insertion delay* in *vblk_xlat integration figures
  (compact derivative)* gives the figures that the chip balances to.
* Power on the bench workload at TT is 52.5 mW (52.3 mW), of which the SRAMs take 45.3 mW, and
  leakage is 0.920 mW in both. The drop is 1.08% at most (1.07%), within the block's goal of 1.5%.
* The derivative has 42 spare clusters of its own, none used, and every functional cell lies within
  30 um of a full cluster. A metal-only change to it starts from its own routed database.

Changes in release 1.4
======================

Release 1.4 adds a 1 GHz grade of the block for the DPU's faster bin. It is a second layout of the
same RTL (that of release 1.3), closed at core_clk 1.000 ns at SS. The 900 MHz grade stays release
1.3 byte for byte, and firmware and the guest driver see no difference between the two. pcie_clk,
the scan shift clock, every port budget in ps and the reset behaviour are the same in both.

Each grade has views of its own, all with the macro name ``vblk_xlat``:

===============================  ===============================  ===============================
View                             900 MHz grade                    1 GHz grade
===============================  ===============================  ===============================
Hand-off folder                  ``build/handoff``                ``build/handoff_1ghz``
Abstract and pin order           ``views/vblk_xlat.lef``,         ``views/1ghz/vblk_xlat.lef``,
                                 ``views/vblk_xlat_pins.txt``     ``views/1ghz/vblk_xlat_pins.txt``
Timing models, SS, TT, FF        ``views/vblk_xlat_{ss,tt,ff}``   ``views/1ghz/vblk_xlat_{ss,tt,``
                                 ``.lib``                         ``ff}.lib``
GDS, netlist, SPEF, SDC, DEF     in its hand-off folder           in its hand-off folder
Mask list against release 1.2    ``vblk_xlat_masks.txt``          none (a new layout)
===============================  ===============================  ===============================

The chip must take every view of one grade from one folder. The two netlists, GDS and timing
models differ, and a 1 GHz copy timed with the 900 MHz models would miss its real delays.

The grades are pin-compatible, so either fits the same slot:

* The die is 227.826 x 152.010 um in both, and the LEF's SIZE line is the same.
* All 1,215 PIN sections of the 1 GHz abstract are identical to those of the 900 MHz abstract,
  pin by pin, and the pin orders are byte-identical (SHA-256 19b1f0e7...). ``make handoff-check
  GRADE=1ghz`` compares them with ``scripts/pin_compat.py``, which refuses a copy with one pin moved
  by one M5 track.
* The M7 stripes reserved for the chip are the same, and both abstracts leave them open. The
  abstracts block every other layer over the whole block, so the two LEF files are byte-identical
  (SHA-256 d0efe46b...).

Timing and power differ:

* The 1 GHz grade keeps +93.1 ps of setup at SS at 1.000 ns (the 900 MHz grade +111.0 ps at
  1.111 ns), and +8.8 ps of hold at FF (+8.6 ps). Its timing models hold its own arcs, so a chip
  that changes grade must read the grade's models again.
* Its core_clk tree is longer (326 to 371 ps at SS, against 294 to 345 ps), and its pcie_clk tree
  shorter (210 to 221 ps, against 245 to 251 ps). *Clock insertion delay* in *vblk_xlat
  integration figures (1 GHz grade)* gives the figures that the chip balances to.
* Power on the bench workload at TT is 58.2 mW, against 52.3 mW. The SRAMs take 50.7 mW of it, as
  the targets scale their fixed power with the clock. The drop is 1.19% at most, against 1.07%.
* The grade has twice the LVT cells (6,259 of 51,680, against 3,141), and its standard cells leak
  238 uW at SS against 199 uW. The SRAMs' 0.9 mW of leakage is the same in both grades.
* The grade has its own 51 spare clusters, none used, every functional cell within 30 um of a full
  cluster. A metal-only change to it starts from its own routed database.

Changes in release 1.3
======================

Release 1.3 changes two rows of the status map. A completion with SCT 0 and SC 0x0B (Invalid
Namespace or Format) or with SCT 1 and SC 0x80 (Conflicting Attributes) now gives virtio status 2
(UNSUPP), where release 1.2 gave 1 (IOERR), as section NVMe completion entries of *vblk_xlat ports
and packet formats* states. Firmware and the guest driver see no other change, and no port, packet
format, budget or reset behaviour changes.

The change is a metal-only ECO on the routed 1.2 database, made with its spare cells, so the chip
re-makes only metal and via masks:

* The masks that change are M2, M3, M4 and M5 and the vias V1, V2, V3 and V4
  (``vblk_xlat_masks.txt`` in the hand-off). No layer below M1 changes, and M1, M6 to M9 and V5 to
  V9 stay as they were. Every cell, the fill and the taps stand where they stood in 1.2.
* The new logic takes 22 spares of clusters 12, 21, 22 and 30 (``eco/spares_used.txt``), and 896
  spares are left. Cluster 21 keeps only two buffers, an AOI22 and an XOR2. The next change near the
  completion unit finds each gate kind within 37.2 um of every cell, and NOR2, NAND3, AOI21, OAI21 and
  OAI22 no longer within 30 um of every cell. The eight gates of the old status logic stay in place
  with their outputs unloaded.
* 44 signal nets are routed again, none of them a clock or supply net. The M7 stripes stay free.
* The outline, the pins, the pin order and the abstract are byte-identical to release 1.2's.
* The timing models are renewed. No table value moves by more than 1.07 ps at SS, 0.67 ps at TT or
  0.44 ps at FF, and no port budget changes. A chip timed on the 1.2 models should read the 1.3
  models.
* The GDS, netlist, SPEF and routed database are new files, and ``MANIFEST.txt`` names release
  1.3. The GDS is now written without time stamps.
* Setup, hold, the drop, the power and the Vt mix are those of release 1.2 within the figures' last
  digit.

Changes in release 1.2
======================

Release 1.2 is a new base layout of the release 1.1 RTL with spare cells, so that a late fix can be
made in metal alone once the chip's base masks are out. The function, the ports, the packet
formats, the budgets and the reset behaviour are those of release 1.1.

* The outline, the macro places, the pins, the power grid and the reserved M7 stripes are unchanged.
  The abstract and the pin order are byte-identical to those of releases 1.0 and 1.1 (SHA-256
  ``d0efe46b...`` and ``19b1f0e7...``).
* Every standard cell was placed and routed anew from the synthesis of the 1.1 RTL. The netlist,
  GDS, SPEF, routed database and both clock trees are new files, and ``MANIFEST.txt`` names
  release 1.2.
* The block carries 51 clusters of spare cells, 918 spares and 102 tie cells, beside 49,146
  functional standard cells. They add 131.6 um2 of cells and about 0.24 mW of clock power at TT
  (the tree now clocks 102 spare flops). Leakage did not change in its third digit.
* The timing models are renewed, and every setup table now carries a 4 ps guard band (section
  Timing views). At SS the clock-to-output arcs span 338 to 894 ps (312 to 916 ps in 1.1). The
  pcie_clk tree is about 20 ps longer, and its clock tree path values rose by 24 to 29 ps at SS.
  A chip timed on the 1.1 models must read the 1.2 models.
* The scan_out buffers of chains 8 and 9 stand at other places, so the output transition tables of
  ``scan_out[8]`` and ``scan_out[9]`` moved by up to 386 ps at their largest load. Both pins are
  timed only in shift mode.
* The setup slack at SS is 111 ps (98 ps in 1.1), hold at FF 8.6 ps (9.6 ps), the drop 1.065%
  and the power 52.3 mW (52.0 mW) on the same workload.

Spare cells
-----------

*vblk_xlat floorplan, grid and timing*, section Spare cells, gives the mix, the count and the rule
that places them. The table *Spare clusters* in *vblk_xlat integration figures* is the spare map:
each cluster's place in the block and the clock of its flops. The picture at the top of the README
frames and numbers every cluster. Each configuration has clusters of its own, and in release 1.7
none of its spares is used. Each cluster holds the same 18 spares (inverters, buffers, NAND2,
NOR2, NAND3, NOR3, AOI21, OAI21, AOI22, OAI22, XOR2, AO22 and two ``SDFHx1`` flops) with its own
``TIELOx1`` and ``TIEHIx1``. Every functional standard cell lies within 30 um (Manhattan) of a full
cluster, and the farthest lies 25.2 um away.

In a layout before any metal-only change every spare input is on its cluster's tie-low net ``spare_N_zero``, every
spare output is open, and the tie-high output ``spare_N_one`` drives nothing. A spare flop's clock
is on a leaf of its cluster's clock tree, and its ``D``, ``SI`` and ``SE`` are tied low.

Release 1.3 was made in metal alone on the routed 1.2 database, and a later metal-only change is
made the same way on its release's database. The head's build has no ECO stage, because release
1.7 is a new layout. The stage and its checks are built at release 1.6 (commit 58a0ba0), whose
Makefile is the model for bringing them back with the new base's sum:

1. Change ``rtl/`` and keep the change as a patch under ``eco/``. ``make layout`` takes the patches
   of later releases back out of a copy, rebuilds the base from it, and the start check holds
   its final DEF to the released sum before the ECO stage runs.
2. The ECO stage takes the changed registers' fan-in cone from the synthesis of ``rtl/`` and maps it
   onto the spare masters. A script under ``eco/`` gives each gate the nearest free spare of its
   kind, takes each used input off its tie net, reconnects the loads and lists every net whose pins
   changed. It adds, moves and resizes no cell, so the fill, the taps and every cell stay where they
   are.
3. Only the listed nets are routed again, in a scratch database in which every other net is held
   as special wiring, and their wiring is spliced into the final DEF. No other wire moves.
4. Sign-off takes the final DEF with a ``[frozen]`` table against the rebuilt ``9_final.def`` that
   keeps ``base_layers``, ``pins``, ``pin_order``, ``outline``, ``clock_tree`` and the upper layers,
   and ``files.synth`` set to the synthesis of the new RTL. The mask list names the layers that
   changed, and the spare check takes the list of used spares.
5. A spare flop that becomes a register stays out of the scan chains and keeps the clock of its
   cluster. A register of the other clock must come from a cluster on that clock.

Changes in release 1.1
======================

Release 1.1 changes one row of the status map. A completion with SCT 0 and SC 0x02 (Invalid Field
in Command) now gives virtio status 2 (UNSUPP), where release 1.0 gave 1 (IOERR), as section NVMe
completion entries of *vblk_xlat ports and packet formats* states. Firmware and the guest driver
see no other change, and no port, packet format, budget or reset behaviour changes.

The change was made as an ECO on the routed 1.0 database, so the chip team can keep its 1.0
floorplan and routing:

* The outline, the pins, the pin order and the abstract are byte-identical to release 1.0's.
* Every placed cell of 1.0 and both clock trees stay as they were. The ECO removed six gates in
  front of the two status registers of the completion unit, added eight in fill sites near them and
  routed again only the 28 nets that those gates touch. One of them has two short M7 pieces, both
  clear of the reserved stripes.
* The timing models are renewed. The cell area grows by 0.146 um2, and no table value moves by
  more than 0.78 ps at SS, 0.55 ps at TT or 0.41 ps at FF. A chip timed on the 1.0 models should
  read the 1.1 models, though no port budget changes.
* The GDS, netlist, SPEF and routed database are new files. ``MANIFEST.txt`` names release 1.1
  and gives their sums.
* The drop, the power and the Vt mix are those of release 1.0 within the figures' last digit.

Physical integration
====================

The block is one hard macro of fixed outline. The chip places four copies, one in each tile, and
routes its own wires over them on the reserved M7 stripes. Everything below holds for every copy.
The figures come from the final run and are generated into *vblk_xlat integration figures* by
``make integration-figures``. The tables there are named here by their titles.

Views
-----

The views are written by ``make handoff`` from the final database and read back by
``make handoff-check``, as the section *Hand-off views* describes. ``make views`` keeps the LEF, the
pin order and the Liberty models in ``views/`` with the sources.

The pin order (``views/vblk_xlat_pins.txt``) has one line a pin with its edge, layer, the x and y of
the pin centre in um from the block's south-west corner, and the port name. The edges follow each
other as north, east, south and west, and along an edge the pins run from its south or west end. The
two supply pins are listed last as ``inside``, since they are straps over the block.

Outline and placement
---------------------

The die and core sizes are given in the table *Outline of the block*. The block contains no pad,
power switch or level shifter, and all of it is on one supply pair. The pin order, the stripes and
the tracks below are given for the block placed without rotation or mirroring (R0). A copy mirrored
about its vertical axis has the part stripe at its west end and the west and east pins swapped, and
the chip's track plan and routing must then follow the mirrored positions.

Each copy must be placed so that the block's vertical M7 tracks fall on the chip's own. The first of
them and the pitch are given in the table *Reserved M7 stripes*.

Pins
----

Signal pins lie on the die edge, in groups by interface:

* west edge, on M4 and M6 in turn: ``desc_`` in the south part and ``noc_`` in the north part, both
  on core_clk;
* east edge, on M4 and M6 in turn: ``prp_`` in the south part, ``cqe_`` in the middle and ``sqe_``
  in the north part, all on pcie_clk;
* north edge, on M5: each clock beside its reset, above the registers that it drives;
* south edge, on M5: ``scan_in``, ``scan_out`` and ``scan_en``.

The tables *Pins by edge* and *Pins by interface* give where each group lies and the pin pitch on
each layer. The chip's wires must meet each pin on its own layer, from outside the die.

Reserved M7 stripes
-------------------

A third of the vertical M7 tracks over the block is left to the chip. The stripes run the full die
height, start at the west die edge and repeat at a fixed pitch, and the part period at the east end
keeps a third of its width too. The block has no signal wire, via or supply shape on M7 inside a
stripe, which ``make m7-check`` holds on the final DEF and GDS. The LEF's M7 obstruction leaves out
each stripe and one M7 spacing on either side of it, so that the chip's router can use them. The
chip's routes over the block run north to south, the direction of M7. The origin, width and pitch
are given in the table *Reserved M7 stripes*.

M1 to M6 and the rest of M7 belong to the block, and so do M8 and M9, which carry its supply.

Supply
------

VDD and VSS each come in on ten vertical M9 straps, which are the block's supply pins. They run over
the whole core height, one VDD and one VSS strap in the free part of each full M7 period. Below them
the block has its own mesh of horizontal M8 straps at the pitch of its M6 straps, which ends at the
outermost M9 strap of its net. The strap counts, widths, pitches and extents and the coverage of the
M8 mesh are given in the table *Supply pins on M9 and the M8 and M9 mesh*.

The chip's grid must connect to every M9 strap of both nets. The drop figures take each of those pin
shapes as an ideal source, and a strap left unconnected would raise the drop above them. The block
needs no other supply connection.

Power and IR drop
-----------------

Power is measured at TT on the bench's sustained workload, which gives the activity of every net.
The table *Power by group* splits it by group, and most of it is in the SRAMs. The SRAM figure rests
on their typical views and on the fixed power per macro that the targets set. It is an estimate, and
so are the drop figures that follow from it. Glitch power is not counted, because the activity comes
from a simulation without cell delays.

The static drop limit of 3% per rail is shared between the block and the chip, since the two drops
add. The block keeps its own drop within half of it. The other half belongs to the chip's grid, from
its supply to the M9 pins of each copy. The table *Static IR drop per rail* gives the block's drop
on each rail, the worst place, and the mean current that the chip's grid must carry to each copy.

Clocks
------

Each clock enters at its pin on the north edge and drives one tree of its own. The two clocks are
asynchronous. For balancing, the table *Clock insertion delay* gives the earliest, mean and latest
arrival at the register clock pins at SS and FF, measured from the clock pin without the derates.

The port budgets in *vblk_xlat floorplan, grid and timing*, section Timing constraints, count from
the mean arrival at the block's registers, as sign-off measures it. A chip that brings the clock of
the logic outside each port to that mean arrival gets the whole budget. The registers behind the
ports lie close to the mean, as the table
*Skew of the port registers from the mean arrival, by sign-off* shows.

The table *Largest skew between a launching and a capturing clock pin* comes from the layout's own
timer. A pair that ends at a clock gate, which sits near the root of the tree, is internal to the
block and does not bear on the chip's balancing.

Port timing
-----------

The table *Setup and hold slack at the ports* gives what is left of each port budget after the
block's own paths, at SS and FF. The functional ports are timed in functional mode and the scan
ports in shift mode, as sign-off times them. Every slack is positive, and the hold slack of the
inputs at FF is the smallest. A chip path that uses less than its budget adds its own margin to
these figures.

Unread ports belong to fields that the block ignores. They connect to nothing inside and need no
timing, but they keep their pins.

The two reset pins are asynchronous. Their paths inside are bounded to one core period and have no
hold check, because each reset is released through a two-flop synchronizer in its own domain.

Resets and links
----------------

The reset and link requirements stand in the sections *Requirements on the tile* and
*Requirements on firmware* above, and the reset behaviour at the ports in
*vblk_xlat ports and packet formats*, section Resets. For the chip they come down to these points:

* each reset must be held low for at least four cycles of its own clock, with the clock running, and
  the two resets may be asserted and released in any order;
* the NoC router's input port for this block must be reset with ``core_rst_n``, and its buffer depth
  must equal ``NOC_CREDITS``;
* the NoC must keep the order of this port's writes to memory, whatever their addresses.

Scan
----

Every flop is a scan flop, and the flops are stitched into 16 chains that start and end on the south
edge. Chains 0 to 13 hold the core_clk flops and chains 14 and 15 the pcie_clk flops, so no chain
mixes clocks. The table *Scan chains* gives each chain's clock, length, pins and its inverting
stages. Every flop counts as an inverting stage, because the scan flop has only an inverting output,
and so does an inverter between two flops. A chain with an odd count of inverting stages delivers
the complement of what was shifted in.

``scan_en`` is held constant in both signed-off modes, low in functional mode and high in shift
mode, as the table *Modes* shows. Both clocks shift at the rate given there. No signed-off mode
times a change of ``scan_en``. The chip must switch it only with both clocks stopped, or allow it
one core period to settle inside the block, the bound to which the layout held its buffer tree. A
capture mode is not signed off.

Threshold voltages
------------------

The block uses RVT and LVT cells only. The table *Vt census* counts the placed cells of each
threshold voltage, and ``make vt-census`` checks the netlist and the GDS, the SLVT implant layer
included.

DRC
---

The chip's DRC will find in each copy the markers of the kit's deck that stock blocks show too.
Sign-off ran the deck on a sample of windows and judged no class beyond these. The table
*DRC markers by rule in the sampled windows* counts the markers of each rule in that sample only.
The deck did not run on the rest of the block, which will show more markers of the same rules.

* ``V7.M8.AUX.2`` lies on the supply grid alone, since no signal uses M8.
* The rules on M1 and the layers below it (``M1``, ``LIG``, ``LISD``, ``V0`` and, in the 1 GHz
  grade's sample, ``GATE``) fire inside and between the kit's cell layouts.
* The other rules fall on vias and wire ends between M2 and M7.

The SRAMs have no layout in the kit. The block's GDS holds their abstracts, and DRC and LVS took
them as black boxes.

What remains open
-----------------

* The SRAMs have a typical timing view only and no layout. Timing through them, their power and the
  drop are estimates, and the chip must merge their layouts before its own DRC and LVS.
* Hold at the SRAM inputs rests on their typical view. The block keeps at least 6 ps of hold
  everywhere for the chip's flat timing.
* DRC ran on a sample of windows. The chip's DRC is the first to see the whole block.
* The kit has no LVS deck. Sign-off traced the metal and vias of the GDS to the cell pins, and no
  device was extracted.
* The drop figures take the M9 pins as ideal sources. The chip's own drop must be added.
* No capture mode is signed off. The scan shift simulation checks the chains alone.

Hand-off views
==============

``make handoff`` writes every view from the final database into ``build/handoff``, together with a
manifest (``MANIFEST.txt``). The manifest gives each file's size and SHA-256 sum, the commit and
whether the working tree differed from it, and the sign-off run that judged this layout. A run
counts only if the DEF and GDS sums in its ``report.json`` equal the delivered ones, otherwise the
manifest says that there is none yet. ``make signoff`` writes the manifest again right after its
run, so the final manifest names that run.

``make handoff-check`` reads every view back with open tools (OpenSTA, KLayout, Python), and
``make signoff`` runs it after the own checks. ``make handoff-check-faults`` builds a bad copy of
each view and passes only if its check refuses the copy and prints the reason. The abstract, the
pin order and the three timing views are small, so ``make views`` copies them into ``views/`` for
the repository. Each carries a first line that names ``make handoff`` and its script, written by
the flow itself, so the committed copy equals the built file and sign-off's rebuilt check can
compare them (Liberty figures within 1% or 0.5 ps, the other files exactly).

===================  =============================  ====================  ==========================  ==========================================
View                 File                           Built by              Read back by                Tolerance
===================  =============================  ====================  ==========================  ==========================================
Routed database      ``vblk_xlat.odb``              ``make handoff``      none (sum in the manifest)  copied unchanged from the final stage
Routed DEF           ``vblk_xlat.def``              ``make handoff``      ``handoff-lef-check``       reference for the abstract and pin order
GDS                  ``vblk_xlat.gds``              ``make handoff``      ``handoff-netlist-check``   no SLVT cell or implant (Vt census)
Netlist              ``vblk_xlat.v``                ``make handoff``      ``handoff-netlist-check``   no SLVT cell, every cell in a library
Parasitics (SPEF)    ``vblk_xlat.spef``             ``make handoff``      ``handoff-netlist-check``   every loaded net annotated and driven
Constraints          ``vblk_xlat.sdc``              ``make handoff``      ``handoff-sdc-check``       no message from the reader
Abstract             ``vblk_xlat.lef``              ``make handoff``      ``handoff-lef-check``       exact to 1 nm, see below
Pin order            ``vblk_xlat_pins.txt``         ``make handoff``      ``handoff-lef-check``       exact to 1 nm
Timing views         ``vblk_xlat_{ss,tt,ff}.lib``   ``make handoff``      ``handoff-liberty-check``   1 ps optimistic, 10 ps pessimistic
Vt census            ``vblk_xlat_vt_census.txt``    ``make handoff``      ``handoff-netlist-check``   no SLVT instance
===================  =============================  ====================  ==========================  ==========================================

The netlist, SPEF, constraints, abstract and pin order come from one run of ``flow/handoff.tcl``,
and each timing view from a run of ``flow/timing_view.tcl`` with its corner alone.

Each configuration writes its views into a folder of its own, and ``make views`` (with the same
``GRADE=``) copies its abstract, pin order and three timing views into the repository. The routed
database, DEF, GDS, netlist, SPEF, SDC and Vt census are built and not kept. All four use the
macro name
``vblk_xlat``, so a chip takes every view of one configuration from its folder.

====================  ==================  ===========================  ====================
Configuration         Built with          Views folder                 Kept in
====================  ==================  ===========================  ====================
900 MHz grade         ``make handoff``    ``build/handoff``            ``views/``
1 GHz grade           ``GRADE=1ghz``      ``build/handoff_1ghz``       ``views/1ghz/``
Compact derivative    ``GRADE=compact``   ``build/handoff_compact``    ``views/compact/``
PRP pool derivative   ``GRADE=prp256``    ``build/handoff_prp256``     ``views/prp256/``
====================  ==================  ===========================  ====================

``make handoff-check`` also compares the abstract and pin order of the 1 GHz grade and of the PRP
pool derivative with the 900 MHz views, and the compact derivative's pin order with the 900 MHz
grade's. Sign-off holds the committed views equal to the rebuilt ones.

Abstract
--------

The abstract blocks every layer that holds a shape over the whole block, except M7. There the
obstruction is the die less the reserved stripes of *vblk_xlat floorplan, grid and timing*
(section Routing layers), and each piece stops one M7 spacing (0.032 um) short of a stripe. A
chip wire on the outer track of a stripe has its edge on the stripe's edge, so an obstruction that
reached the edge would cost the chip two tracks of every stripe. The block's own M7 stays at least
0.096 um from the stripes, so the shorter pieces still cover all of it.

The check fails when:

* An M7 shape of the abstract lies over a stripe or within 0.032 um of one. The stripes are
  computed from the rule (112 tracks of 0.064 um in every 336 from x = 0, and a third of the part
  period at the east end, rounded up to whole tracks).
* An M7 shape of the routed DEF (wire, strap, via, pin or fill) is not under the M7 obstruction.
* A pin differs from the routed DEF in layer, shape, place, direction or use, or is missing on
  either side.
* A line of the pin order differs from the routed DEF in edge, layer or centre, or an edge is
  not listed in order.
* SIZE differs from the die, or VDD or VSS has no shape on M9.
* A LEF reader refuses the file.

Timing views
------------

The check times the block twice at each corner, in two OpenSTA runs with the corner's libraries
and the constraints that the views were written from (without ``set_driving_cell``). The first run
reads the hand-off netlist and SPEF. The second reads the view and a wrapper that instantiates the
model cell once and ties every pin to a top port of the same name. For every port it compares,
in ps from the clock's edge at its source:

* For an input, the latest arrival that meets setup and the earliest that meets hold (the
  arrival at the port plus the setup slack, or less the hold slack).
* For an output, the latest and the earliest arrival.

The block's input budgets are taken from the mean clock arrival, and the model has no clock
latency outside it, so only these absolute figures compare. A figure may be at most 1 ps
optimistic (more room than the block has) and at most 10 ps pessimistic. The tables are read at
zero slew and the constraints' 10 fF load, between their index points, which puts the model up to
0.6 ps off in either direction. A pessimistic figure costs the chip margin but hides no
violation, so it gets the wider bound.

The views are written by the router's timer. By default it times the inputs of a gate that carry one
signal as switching together, where OpenSTA reads each input's table alone, so
``flow/timing_view.tcl`` turns that off before writing. Without it the SS view of release 1.7 asked
for a hold arrival at ``prp_arvalid`` 12.78 ps later than the block's own timing, and with it every
hold figure of the four configurations lies within 0.31 ps. The views of releases 1.1 and 1.2,
written with the inputs together, were off at ``cqe_tvalid`` (hold, 6.9 ps pessimistic) and at a
falling ``prp_arvalid``, whose path runs through three full adders (setup, 3.45 ps optimistic).
Whether the same cause lay behind them was not tested on those layouts. Every setup table of every
view is still raised by 4 ps after writing, so no view is optimistic for setup, and the chip pays 4
ps at each input.

Ports that are not compared:

* ``core_clk`` and ``pcie_clk``, whose latency the model holds inside each arc.
* ``scan_en``, held at 0 by case analysis.
* 107 inputs that drive nothing (``cqe_tdata[63:0]``, ``prp_araddr[63:21]``), which have no arc in
  the model either.
* ``core_rst_n``, ``pcie_rst_n`` and ``scan_in[15:0]``, which the constraints bound only by
  ``set_max_delay -ignore_clock_latency``. The model times them as ordinary inputs of their
  clock, with the clock latency inside the setup arc, so the same constraint on the model gives
  them 101 to 269 ps more room than the block has. At the chip these pins must be timed against
  the model as clocked inputs, or with the block's own figure.

Netlist, parasitics and constraints
-----------------------------------

OpenSTA reads the netlist with the SPEF and lists every driver without parasitics. A driver
passes only if its net has no load, so that no wire was ever drawn. Besides the spare outputs,
the 900 MHz grade of release 1.7 has 29 such drivers: 11 unused ``CON`` outputs and one ``SN``
output of full adders, and the unused read bits ``rd_out[127:111]`` of the context SRAM. A net with a load and no driver fails, and so does a cell that no library holds. The
Vt census of the netlist and the GDS is printed with it.

The constraints are the functional mode's as the flow writes them after the clock tree, with
input and output budgets taken from a named register's clock pin. OpenSTA reads them against the
hand-off netlist, and any warning or error fails the check. It also requires core_clk at 1111 ps,
pcie_clk at 2000 ps and ``scan_en`` held at 0.

The first lines of the SPEF and of the SDC name the layout tool that wrote them, since the flow
keeps those files as written. The routed database is delivered unchanged and checked only by its
sum in the manifest.

Results on the final layout
---------------------------

``make handoff-check`` on the hand-off of the 900 MHz grade of release 1.7 (r60):

=====================  ===========================================================================
Check                  Result
=====================  ===========================================================================
Abstract               11 M7 pieces, none within 0.032 um of a stripe, 11,701 routed M7 shapes
                       covered, 1,215 pins equal to the DEF and the pin order
Timing views, SS       2,170 figures, largest 0.26 ps optimistic, 4.27 ps pessimistic
Timing views, TT       2,170 figures, largest 0.12 ps optimistic, 4.12 ps pessimistic
Timing views, FF       2,170 figures, largest 0.09 ps optimistic, 4.09 ps pessimistic
Netlist and SPEF       51,399 nets, 998 drivers without load and without parasitics (the spare
                       outputs among them), none other
Vt census (netlist)    47,454 RVT, 3,382 LVT, 0 SLVT, 7 macros
Constraints            read without a message, two clocks, ``scan_en`` at 0
=====================  ===========================================================================

``make handoff-check-faults`` refused all seven bad views built from the same hand-off.

What is not checked here:

* The routed database is not read back, since OpenROAD cannot read the router's database. Its
  sum is in the manifest, and sign-off judges the DEF and GDS written with it.
* The GDS is read only for the Vt census. DRC and LVS are sign-off's.
* One SPEF serves all three timing views, extracted with the platform's rules. The views are
  compared with the block's timing on that SPEF, not on sign-off's slow and fast extractions.
* The constraints are checked for clean reading, the two clocks and the mode, not value by value
  against ``constraints/func.sdc``.
