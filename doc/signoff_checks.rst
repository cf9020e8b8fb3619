=======================
Checks beside sign-off
=======================

The sign-off command judges timing, the layout, the decks and the bench, but it does not trace
scan chains, run the design in four states or measure every target of the block. Nine short checks of the
project cover the rest. ``make own-checks`` runs them all and fails if any of them
fails, and ``make own-checks-faults`` plants a fault in a copy of each check's input and passes
only if every check refuses its fault for the stated reason. A check whose input is missing
fails.

Targets and who measures them
=============================

=====================================================  ==================================================
Target                                                 Measured by
=====================================================  ==================================================
core_clk at 900 MHz and pcie_clk at 500 MHz at SS,     sign-off (sdc, corners, slack)
scan shift at 100 MHz, setup and hold uncertainty
Functional and shift modes                             sign-off (slack in every mode)
Port budgets of every interface                        sign-off (sdc)
Full scan with synchronous reset, clock gating         scan shift simulation (own), chain structure in
                                                       the floorplan check
No control output unknown after reset                  four-state reset simulation (own)
3:2 outline at 52% starting utilization                outline check (own)
Signals on M1 to M7, M8 and M9 for supply              sign-off (routing, grid)
A third of the M7 tracks left free                     M7 check (own)
Static IR drop within 3% per rail                      sign-off (ir)
No SLVT instance in the final netlist or GDS,          Vt census (own)
counts of RVT and LVT
Used-ring write within 8 core cycles                   sign-off (goal on the bench figure)
One request every four core cycles                     sign-off (goal on the bench figure)
Clock skew and insertion delay                         clock tree check (own); sign-off judges only the
                                                       spread at port registers and the clock slew
Hold of 6 ps left for the chip's flat timing           sign-off (goal on the worst hold slack)
Hand-off views right for their use                     hand-off checks (own)
Spare cells for metal-only changes, by the plan        spare check (own)
A metal-only change starts from the released base      start check (own), at release 1.6
A metal-only change re-makes only metal and via        mask list (own), at release 1.6; sign-off
masks                                                  (frozen) for cells, pins, outline, clock tree
                                                       and the upper layers
=====================================================  ==================================================

Sign-off reports the die size and the final utilization, but the requirement is on the
starting utilization, which only the floorplan shows, so the outline check measures both.

Inputs
======

Every input is a make variable. By default the checks read the hand-off views of the final run,
so they fail until that run exists. To check an earlier stage, point the variables at its files,
for example::

    make own-checks CHECK_NETLIST=build/flow/6_scan_stitch.v CHECK_DEF=build/flow/7_cts.def

=====================  =====================================  ==============================================
Variable               Default                                Read by
=====================  =====================================  ==============================================
``CHECK_NETLIST``      ``build/handoff/vblk_xlat.v``          scan shift, reset, Vt census
``CHECK_CHAINS``       ``build/flow/6_chains.txt``            scan shift, spare check
``CHECK_DEF``          ``build/handoff/vblk_xlat.def``        outline, M7, clock tree, spare check
``CHECK_START_DEF``    ``build/flow/2_scan_swap.def``         outline
``SPARE_STAGE_DEF``    ``build/flow/5_spares.def``            spare check
``SPARE_MIX``          ``flow/spare_mix.txt``                 spare check
``CHECK_GDS``          ``build/handoff/vblk_xlat.gds``        Vt census, M7
``CHECK_SPEF``         ``build/handoff/vblk_xlat.spef``       clock tree, when the file exists
``SPARE_USED``         empty (no spare used)                  spare check
=====================  =====================================  ==============================================

The checks
==========

Scan shift simulation
---------------------

The simulator runs the stitched netlist from an unknown state with the kit's cell models and
without their timing, with ``scan_en`` high and both clocks at 10 ns. The kit ships Verilog
models of its RVT cells only, so the build makes a copy with LVT names at run time. Each chain
gets its own pseudo-random sequence of 256 bits on its ``scan_in``, and every bit must appear on
``scan_out`` exactly the chain's length later. The length comes from the chain list that the
stitching step writes. ``SDFH`` has only ``QN``, so a bit arrives inverted when the length is odd
(chains 6, 13 and 15 today). The output must still be unknown one cycle before the first bit is
due, which shows that no chain is shorter than listed.

* Limit: all 16 chains, 256 bits each, with no mismatch.
* Faults: one scan flop with its ``SE`` tied low (chain 5 then fails on all 256 bits), and a chain
  list that gives chain 4 one flop more than it has.

Four-state reset simulation
---------------------------

The simulator runs the RTL, and then the netlist, in four states from an unknown start. Data
inputs are driven unknown while their valid is low, valids and ``noc_credit`` are low and the
readies high. Both resets are held for 16 core cycles, and after 300 idle cycles each reset is
pulsed alone, followed by another 300. The control outputs are sampled at every falling edge of
their own clock from the fourth rising edge on:

=================  ==========  ==========================================
Output             Clock       Checked in
=================  ==========  ==========================================
``desc_tready``    core_clk    RTL, netlist
``noc_valid``      core_clk    RTL, netlist
``noc_kind``       core_clk    RTL, netlist
``sqe_tvalid``     pcie_clk    RTL, netlist
``sqe_tlast``      pcie_clk    RTL, netlist
``prp_arready``    pcie_clk    RTL, netlist
``prp_rvalid``     pcie_clk    RTL, netlist
``prp_rlast``      pcie_clk    RTL, netlist
``cqe_tready``     pcie_clk    RTL, netlist
``scan_out``       core_clk    RTL only
=================  ==========  ==========================================

In the netlist ``scan_out`` shows the last flop of each chain, a data flop that needs no reset in
functional mode, so it is not checked there.

* Limit: no unknown sample of any listed output.
* Fault: a copy of ``desc_ingress`` whose beat count has lost its reset, which leaves
  ``desc_tready`` unknown.

Vt census
---------

The census counts the instances of the final netlist and the cell references of the GDS by
flavor, with tap, fill and decap cells counted apart. It also looks for any SLVT cell definition
in the GDS and for any shape on the SLVT implant layer (97/0) anywhere below the top cell.

* Limit: no SLVT instance, definition or implant shape, and no standard cell of unknown flavor
  in the netlist.
* Faults: one inverter of the netlist turned into its SLVT twin, and one SLVT cell with its
  implant placed in a copy of the GDS.

Outline and starting utilization
--------------------------------

The check reads the DEF written right after the scan swap and the final DEF. The starting
utilization is the area of every standard cell (taps left out) plus the seven macros, over the
core, where the core is the extent of the rows. The die and the core of both layouts must be
wider west to east than north to south, in the ratio 3:2, and the final outline must equal the
starting one.

* Limits: a ratio within 0.5% of 1.5, and a starting utilization within half a point of 52%.
  Rounding to whole sites and rows moves either figure by less than 0.1%, and the rest of the
  allowance covers netlist changes after the outline is frozen.
* Faults: a final DEF whose die is turned on its side, and a starting DEF whose top 20 rows are
  removed (53.9%).

M7 reservation
--------------

The reserved stripes are the M7 routing blockages that run the full die height. The check counts
the vertical M7 tracks under them, then reads the DEF once for signal routing and pins and once
for supply routing and fill, and finds every M7 shape that overlaps a stripe. The reader gives
the vias of supply nets with the signal routing too, so shapes that the supply reading also has
are not counted as signal. Last, every shape on M7 in the GDS (70/0) is held to the same stripes,
which also covers fill added to the GDS alone.

* Limit: at least a third of the vertical M7 tracks reserved, and no signal, supply, fill or GDS
  shape on them.
* Fault: a signal net given an M7 wire in the first stripe.

Clock skew and insertion delay
------------------------------

The timer reads the DEF after the clock tree, the functional constraints and the library copies
of one corner, with propagated clocks, in one run for SS and one for FF. It takes the
extracted parasitics when ``CHECK_SPEF`` exists and the placement estimate otherwise. For each
clock it reads the latest rising arrival at every register clock pin (clock gates left out), and
prints the insertion delay (least, mean and most) and the skew, the spread of those arrivals
across the whole clock, which is more than the skew between related pairs. Every register must be
reached by one of the clocks. The SRAM clocks are tapped early on purpose, for hold at their
inputs (*vblk_xlat floorplan, grid and timing*, section SRAM clocks), so the check prints how far
each one leads the registers' mean instead of counting it into the skew.

* Limits: skew at most 10% of the clock's period, insertion delay at most 600 ps, no leaf net with
  more than 64 sinks, which would mean that no tree was built, and each SRAM clock no later than
  the registers' mean and at most 20% of the period before it. The specification sets no bound on
  these figures. The bounds are the check's own, chosen to flag a broken tree, and the figures
  are recorded for the hand-off.
* Faults: one core_clk flop taken off its leaf and hung on the root net (skew 376 ps at SS), and
  one SRAM clock pin hung on the root net (315 ps ahead of the mean at SS).

Spare cells
===========

The check reads the final DEF, the DEF that the spare stage wrote, the cluster mix with its
distance limit (``flow/spare_mix.txt``, section Spare cells of *vblk_xlat floorplan, grid and
timing*), the chain list and the kit's LEF files. It fails unless:

* every cluster holds the mix exactly, with both tie cells, and the totals by kind agree;
* every functional standard cell's centre lies within the limit (30 um, Manhattan) of the centre of
  a full cluster;
* every spare input other than a flop's clock is on its own cluster's tie net, and every spare
  flop's clock is on a clock net of the design;
* no spare output drives anything, and the tie nets reach only their own cluster;
* every spare that a metal-only change took is named in the list of used spares and is in use
  (an input off its tie net or a load on its output), and only those are exempt from the two
  rules above;
* no spare is in a scan chain, in the netlist or in the chain list;
* the spares and their tie cells of the final DEF are exactly those of the spare stage, with the
  same masters, places and orientations, so no repair resized, moved or removed one.

It also reports the spares used and left by kind, what is left in each cluster that a change
touched, and for each kind the largest distance from a functional cell to a cluster that still has
one.

Faults, each planted in a copy of the final DEF or of the list: one spare deleted, every cluster
near the core's south-west corner deleted, one spare input moved to a design net, one design load
moved onto a spare output, one spare flop put into a scan chain, one spare given a larger master,
a free spare added to the list of used ones, and a used spare left out of it. The planted faults
pass over spares in use.

Start of a metal-only change
============================

The start check and the mask list judge a metal-only change. Each configuration of the head is a
layout of ``rtl/`` of its own with all its spares free, so neither runs in its build, and both run
at release 1.6 (commit 58a0ba0) on the change of release 1.3. There release 1.3 is a metal-only
change on the routed base of release 1.2, which ``make layout`` rebuilds from ``rtl/`` with the
1.3 patch taken out. The start check holds that base's final DEF
to the SHA-256 of release 1.2's (``216dc678...``), and the ECO stage runs only after it has
passed. Its fault moves the first fill cell of a copy one site east.

Mask list
=========

The mask list compares the GDS of the 1.2 base with the GDS of the change, both streamed by the
same merge without time stamps. The top cell is flattened and compared layer by layer with an XOR
in 20 um tiles, and every layer that differs is listed with its changed area and its number of
XOR polygons. Layer names come from the kit's KLayout layer properties and then from its LEF and
DEF layer map. The merge writes the soft placement blockages on 31/0, which the map leaves free,
and the make target names that layer. Both layouts must also place the same cells with the same
transformations, and every cell that both use must have the same content. Only routing vias may
differ. The check fails when a layer changes that is not a metal or via from M1 and V1 upward,
when a changed layer is not in ``eco/mask_layers_1_3.txt``, or when an input, the layer map or a
layer name is missing. ``make handoff`` writes the same list as ``vblk_xlat_masks.txt``.

Faults, each planted in a copy of the GDS of the change: one logic cell moved one placement site
(0.054 um) east, and one RVT cell replaced by its LVT twin. The check must report the changed
placement, and the device or LVT layers.

Hand-off checks
===============

``make handoff-check`` reads every hand-off view back with open tools, and ``make signoff`` runs
it after the own checks. Each check and its tolerance is described in *vblk_xlat integration notes*,
section Hand-off views, and ``make handoff-check-faults`` shows each one refusing a planted bad view:

* the abstract against the routed DEF, the pin order and the reserved M7 stripes;
* each timing view against the block's own timing of every port on the routed netlist and SPEF;
* the netlist and SPEF read together, every loaded net annotated, and no SLVT cell;
* the chip's SDC read against the hand-off netlist without a message;
* for the 1 GHz grade, its abstract's SIZE and every PIN section and its pin order against the
  900 MHz grade's committed views (``scripts/pin_compat.py``). The fault moves one pin of the
  grade's abstract by one M5 track.
* for the compact derivative, its pin order against the 900 MHz grade's (``scripts/pin_order_compat.py``):
  the same ports, each on the same edge and layer, in the same order along its edge, the same
  header, and every pin inside the derivative's own die (read from its abstract's SIZE) as far from
  its edge as in the reference. The fault swaps two east pins of one layer.

Both grades and the derivatives
===============================

``make own-checks`` runs every check above but the start check and the mask list in each of the
four configurations, with ``GRADE=1ghz``, ``GRADE=compact`` or ``GRADE=prp256`` for all but the
900 MHz grade. None has used a spare, so the spare check reads no list of used spares, and
``fault-spare-unlisted`` does not apply. The
outline check holds the compact derivative to 70% starting utilization, counting its spare cells
and their ties from the spare stage's DEF with the scan netlist and the macros. The PRP pool
derivative takes the 900 MHz grade's slot, so its hand-off checks compare its abstract and pin
order with the 900 MHz views, as for the 1 GHz grade.

The PRP pool derivative's pool asserts that a list's rows are written once each, in order, in
consecutive cycles, because its macro has no bit write. The bench runs with that assertion, and
``make pool-order-check`` (in CI) runs the pool alone with the simulator: the builder's row order
must pass, and a row written again after an idle cycle must fail at the assertion.

Reports beside the checks, none of them in ``make own-checks``:

* ``make bench-ratio`` runs ``pcie_reset`` at exactly 1.000 ns, the 1 GHz grade's listed miss. It
  passes only when the run ends at the bench's watchdog after the phase sweep has started, and
  fails with ``BENCH_RATIO_PERIOD=0.998``, where the run passes.
* ``make clock-delay`` splits each clock's insertion delay into the stages of its tree, one timer
  run a clock and corner. It fails on a missing input and on a clock that reaches no register.
* ``make vt-area`` counts the cells of each Vt in the final layout with their area.
* ``make worst-paths`` lists the worst setup endpoints of a stage at SS with their units. Beside
  each slack it gives the endpoint's slack with a gate's inputs read one by one from their tables,
  as sign-off's timer reads them, and it names the worst endpoint of that reading. It reads a stage
  as sign-off does: wires, constraints, wires again. ``make timer-paths`` times one endpoint, its
  paths through chosen pins and one output port with the router's timer in both readings and with
  OpenROAD, the timer that sign-off runs (*PRP pool derivative of the 900 MHz block*, section *Own
  timing against sign-off's*).
* ``make congestion-map`` draws the use of each gcell by the global routes of a stage, from the
  router's guides, and prints the use of each layer in the boxes named by ``CONGESTION_WINDOWS``
  (a malformed box stops it). ``make wire-lengths`` sums the routed wire of each layer.
* ``make sram-accesses`` counts each SRAM's reads and writes in the workload run, with a counter
  bound into every SRAM model. It fails unless the run passes and every macro of the
  configuration reports.
* ``make macro-paths`` gives the worst setup path into and out of each SRAM of the final layout on
  the sign-off run's extraction.

Results
=======

The tables below are from the first runs of the checks. The figures of the final run stand in
its record under ``runs/``.

The first runs read the placed and clock-tree outputs. The GDS used there for the census and the
M7 check was written from the placed DEF with cell abstracts, not from the real stream. The
second runs read the first routed outputs (``9_final``) while the flow was being run again, so the
starting and final DEFs came from different runs, and no GDS existed yet.

=====================  ======================================  =======================================
Check                  Placed and tree outputs                 Routed outputs
=====================  ======================================  =======================================
Scan shift             pass: 16 chains of 776 to 1,271 flops,  pass
                       1,527 cycles, 2 s
Reset, RTL             fail: ``sqe_tlast`` and ``prp_rlast``   fail: the same
                       unknown after reset
Reset, netlist         fail: the same two outputs              fail: the same
Vt census              pass: 43,140 RVT, 545 LVT, no SLVT      fail: no GDS; netlist 49,432 RVT,
                                                               4,146 LVT, no SLVT
Outline                fail: die 222.75 x 150.12 um (1.484),   fail: the same die, and the final
                       core 218.43 x 145.80 um (1.498),        outline differs from the starting one
                       starting utilization 51.93%
M7 reservation         pass: 1,161 of 3,480 tracks (33.4%)     fail: no GDS; in the DEF, 3,358 signal
                       reserved, nothing on them               shapes on M7, none on reserved tracks
Clock tree, SS         pass: core_clk 357 to 422 ps, skew      pass, with parasitics: core_clk 275 to
                       65 ps; pcie_clk 251 to 269 ps, 17 ps    330 ps, skew 55 ps; pcie_clk 226 to
                                                               233 ps, 7 ps
Clock tree, FF         pass: core_clk 217 to 280 ps, 62 ps;    pass: core_clk 161 to 187 ps, 26 ps;
                       pcie_clk 149 to 167 ps, 18 ps           pcie_clk 110 to 116 ps, 6 ps
=====================  ======================================  =======================================

The figures of the first runs rest on the placement estimate of the wires. Every fault above was
refused on the placed and tree outputs.
