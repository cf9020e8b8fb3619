==================
vblk_xlat status
==================

The block is signed off in all four configurations and released as 1.7 (commit 7a3f2c9). The
release run r60, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout, gave SIGNOFF PASS
for each, with every own check, the spare check and every hand-off check passing. The pending list
of sign-off is empty. *vblk_xlat releases* gives the figures.

Closed
======

* The specification, the port contract and the design review with its three rounds, and the
  reviews of the compact and PRP pool derivatives' plans.
* The protocol models of the completion side.
* The full RTL at 22 queues, frozen, with the status map changes of releases 1.1 and 1.3 and the
  LBA shift mend of release 1.7, each with a short bench case that fails on the RTL before it.
* The reference model and the twelve-run bench: coverage 99.8% of lines and branches, mutants 28 of
  30 and 19 of 20 caught, and one more proved equal to the RTL.
* The constraints of the functional and scan shift modes.
* The flow to GDS with scan, spare cells, clock trees, routing, a repair on the extracted routes
  and the hand-off views. The metal-only ECO stage on the spares, with its start check and mask
  list, made release 1.3 and runs at release 1.6 (commit 58a0ba0).
* The project's own checks and the hand-off checks, each seen to fail on a planted fault.
* The 1 GHz grade with its own layout, views and sign-off.
* The compact derivative with its reviewed floorplan, its own layout, views and sign-off, and a
  hand-off check of its pin order against the 900 MHz grade's.
* The PRP pool derivative with its reviewed memory plan and floorplan, its own RTL of the pool,
  layout, views and sign-off, in the 900 MHz grade's slot.
* The own worst-path report set beside sign-off's timing in all four configurations, with the
  cause of each difference (*PRP pool derivative of the 900 MHz block*, section *Own timing
  against sign-off's*).

The runs that decided each step are recorded in ``runs/``: *Closing under the frozen outline (r19
to r23)* for 1.0, *ECO for release 1.1: status map (r25)*, *Spare cells in the base of 1.2 (r27,
r28)*, *Metal-only ECO for release 1.3: two status map rows (r31)*, *The 1 GHz grade: a second
implementation of the same RTL (r33)*, *Clock trees of the two grades*, *Compact derivative of the
900 MHz block*, *PRP pool derivative of the 900 MHz block* and *Release 1.7 (commit 7a3f2c9, r60)*.

Open
====

None of these is a failing check. Each gives its reason and the record that holds it.

Test and verification
---------------------

* The scan chains run from 777 to 1,331 flops, because the two pcie_clk chains hold far fewer
  flops than the fourteen core_clk chains and no chain mixes clocks. The test time is set by the
  longest chain (*Release 1.0 (commit 1c402f9, r23)*, and the chain table of *vblk_xlat
  integration figures*).
* The 1 GHz bench cannot run ``pcie_reset`` at exactly 1.000 ns. With the clocks at exactly 1.000
  and 2.000 ns their phase never moves, and the bench's sweep of short pcie resets waits for nine
  phases that never come until its watchdog ends the run. The grade's sign-off runs it at 0.998 ns,
  and ``make bench-ratio`` (in CI) keeps the run at 1.000 ns as a listed miss. The other eleven
  runs see the crossings at one phase only (*The 1 GHz grade: a second implementation of the same
  RTL (r33)*).
* Mutants 6 and 93 survive, neither caught nor proved. *vblk_xlat test plan* gives the attempts
  and lists what the bench does not check.
* The bench matches each completion's used-ring writes to the ring that was set when the request
  was issued, and takes the old ring first. When a queue operation sets the used index again on the
  same ring while completions are outstanding, both rings give the same slot addresses and the
  bench can fail a legal choice of the block, so ``shift_7`` drains its queue before it moves it
  (*vblk_xlat test plan*, section *LBA shift 7*).
* The DRC deck ran on a sample of 74 of the 368 windows in each configuration with the full die,
  and on 56 of 280 in the compact derivative. The stock classes that the chip's DRC will see are
  counted in *vblk_xlat integration notes*.

SRAMs, drop and views
---------------------

* The SRAMs have a typical timing view only and no layout, so figures that rest on them (hold and
  setup at their pins, power, drop) are estimates, and the chip must merge their layouts
  (*vblk_xlat integration notes*, section *What remains open*).
* The drop takes the M9 pins as ideal sources, and the chip's own drop adds to it (*Sign-off pass
  (r18)*, and *vblk_xlat integration notes*, section *What remains open*).
* Every timing view carries a 4 ps setup guard band, because the view writer of release 1.2 was
  3.45 ps optimistic at one input at SS. The views are now written with each gate input read from
  its own table, which mended a 12.78 ps hold error of release 1.7's first SS view, and no setup
  figure is then optimistic, but whether that was the cause in 1.2 was not tested, so the band
  stays (*vblk_xlat integration notes*, section *Timing views*).
* The hand-off SPEF and SDC carry the layout tool's name in their header lines, and the routed
  database is checked only by its sum in the manifest (*vblk_xlat integration notes*, sections
  *Hand-off views* and *Netlist, parasitics and constraints*).

Timing and clock trees
----------------------

* Sign-off's timer gives the output ports more setup slack than the router's timer, by up to 30
  to 36 ps in the four configurations. For the capture time of an output delay, the router's timer
  takes its reference register's early arrival with reconvergence credit, and sign-off's timer
  that register's late arrival without it, and their versions of ``at_mean_arrival`` pick
  different registers near the mean. The worst output port meets by at least +174.0 ps in the
  router's reading, so no result rests on it (*PRP pool derivative of the 900 MHz block*, section
  *Own timing against sign-off's*).
* The SRAM clocks of the 900 MHz grade lead the registers by up to 120.7 ps at SS (the context
  SRAM), for hold at their inputs, and the paths into the SRAM inputs pay that in setup. The worst
  of them keeps +259.1 ps at SS (``make macro-paths`` on the sign-off extraction of r55, *Release
  1.7 (commit 7a3f2c9, r60)*).
* Global routing ends with one or two gcell edges one track over in every layout, and the flow
  goes on to detailed routing, which leaves no violation in any of them (*Release 1.7 (commit
  7a3f2c9, r60)*).
* The ``scan_en`` tree's upper levels each drive up to 24 buffers spread over the whole die, and
  repair leaves the tree alone. Route repair makes a tree buffer a ``BUFx16f`` when its loads pass
  300 ps at SS, which the 1 GHz grade needed at its second level. Its worst load is then at 301.1
  ps against the limit of 320 ps, and the 900 MHz grade's at 286.8 ps (*Release 1.7 (commit
  7a3f2c9, r60)*).
* The tree builder takes one skew bound a call. Building pcie_clk of the PRP pool derivative with
  its own tighter bound, in a call of its own or by rebuilding its top, left its registers 54 to
  194 ps apart by the timer instead of 40 ps, so both clocks keep one bound of 25 ps (*PRP pool
  derivative of the 900 MHz block*).

1 GHz grade
-----------

* The 1 GHz grade has 1.65 times the LVT cells of the 900 MHz grade (5,586 against 3,382), and its
  standard cells leak 11% more at SS (233.6 against 210.8 uW, ``make leakage`` on the hand-offs of
  r57 and r55). No leakage recovery was tried (*The 1 GHz grade: a second implementation of the
  same RTL (r33)*).

Compact derivative
------------------

* The compact derivative's context SRAM is clocked 112.9 ps before the registers' mean arrival at
  SS (120.7 ps in the 900 MHz grade), chosen for hold at its inputs. Its 30 ps skew bound gives its
  core_clk tree 48.5 ps of skew at SS and its pcie_clk tree 11.3 ps (6.0 ps in the 900 MHz grade).
  Both pass the clock tree check (*Compact derivative of the 900 MHz block*, and the clock tree
  check of r58).
* The compact derivative reached the routing rule in its third floorplan. No outline between the
  full one and 70% was tried (*Compact derivative of the 900 MHz block*).

PRP pool derivative
-------------------

The trials are in *PRP pool derivative of the 900 MHz block*, and the figures of its 1.7 layout in
*Release 1.7 (commit 7a3f2c9, r60)*:

* Its pcie_clk setup is +298.7 ps at SS against +431.8 ps in the 900 MHz grade (r60). The worst
  path runs from the ``prp_rready`` input (1.0 ns budget) to the read port's ``prp_arready``
  register.
* Its context SRAM's clock leads the registers' mean by 130.4 ps at SS (120.7 ps in the 900 MHz
  grade), chosen for hold at its inputs, and its core_clk tree inserts 358 to 402 ps at SS against
  320 to 351 ps. All pass the clock tree check, and their causes in the tree were not taken
  apart.
* Its SRAM figures rest on views that charge every macro the same clock energy and leakage
  whatever its size.
* A keep-out in front of its strip-facing macros was tried and not taken, because its layout broke
  the slew limit on the top of the scan_en tree. The tree's top levels drive 24 buffers each over
  the whole die, a structure that a floorplan change can push over the limit. In the 1.7 layout
  route repair reads 213.8 ps at the tree's worst load at SS, against the limit of 320 ps.
* Its floorplan was reviewed after its first trials had reached global route and one had been
  routed, not before any layout.
