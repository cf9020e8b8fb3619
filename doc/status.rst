==================
vblk_xlat status
==================

The block is signed off in all four configurations and released as 1.6 (commit 58a0ba0). The
release run r54, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout with an empty build
folder, gave SIGNOFF PASS for each, with every own check, the spare check and every hand-off check
passing. The pending list of sign-off is empty. *vblk_xlat releases* gives the figures.

Closed
======

* The specification, the port contract and the design review with its three rounds, and the
  reviews of the compact and PRP pool derivatives' plans.
* The protocol models of the completion side.
* The full RTL at 22 queues, frozen, with the status map changes of releases 1.1 and 1.3.
* The reference model and the twelve-run bench: coverage 99.8% of lines and branches, mutants 28 of
  30 and 19 of 20 caught, and one more proved equal to the RTL.
* The constraints of the functional and scan shift modes.
* The flow to GDS with scan, spare cells, clock trees, routing, a repair on the extracted routes
  and the hand-off views, and the metal-only ECO stage on the spares.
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
900 MHz block* and *PRP pool derivative of the 900 MHz block*.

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
* The DRC deck ran on a sample of 74 of the 368 windows, which holds 12 of the 51 spare clusters.
  The stock classes that the chip's DRC will see are counted in *vblk_xlat integration notes*.

SRAMs, drop and views
---------------------

* The SRAMs have a typical timing view only and no layout, so figures that rest on them (hold and
  setup at their pins, power, drop) are estimates, and the chip must merge their layouts
  (*vblk_xlat integration notes*, section *What remains open*).
* The drop takes the M9 pins as ideal sources, and the chip's own drop adds to it (*Sign-off pass
  (r18)*, and *vblk_xlat integration notes*, section *What remains open*).
* Every timing view carries a 4 ps setup guard band, because the view writer was 3.45 ps
  optimistic at one input at SS. Its cause inside the writer is not known (*vblk_xlat integration
  notes*, section *Timing views*).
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
* The SRAM clocks of the 900 MHz grade lead the registers by up to 110 ps at SS, for hold at their
  inputs, and the paths into the SRAM inputs pay that in setup. The worst of them keeps 301 ps at
  SS in the base layout of release 1.2 (*vblk_xlat floorplan, grid and timing*).
* The pcie_clk tree of the 900 MHz grade has one buffer level more than release 1.1's (250 against
  about 230 ps at SS). Rebuilds of the 1.2 tree showed that the tree builder adds a level when its
  root net's sinks cross a step near 130 to 136, which the six spare flops happened to cross. The
  tree was not built again, so the layout keeps the level (*Clock trees of the two grades*).
* The tree builder takes one skew bound a call. Building pcie_clk of the PRP pool derivative with
  its own tighter bound, in a call of its own or by rebuilding its top, left its registers 54 to
  194 ps apart by the timer instead of 40 ps, so both clocks keep one bound of 25 ps (*PRP pool
  derivative of the 900 MHz block*).

Spare cells and the 1.3 change
------------------------------

* The ECO's spare assignment takes the nearest spare gate by gate, and spread the 1.3 cone over
  four clusters where two would have held it. After 1.3, NOR2, NAND3, AOI21, OAI21 and OAI22 lie
  up to 37.2 um from some cells near the completion unit, beyond the 30 um of the plan
  (*Metal-only ECO for release 1.3: two status map rows (r31)*).
* The 1.3 ECO routing held the clock nets as plain special wiring, at the LEF's spacing. Measured
  after release (``make clock-spacing``), none of the 44 rerouted nets comes closer to a clock wire
  than the clock's non-default rule, so the layout stays as released. A new metal-only change sets
  ``ECO_CLOCK_SPACING=rule``, which keeps that rule, and the Makefile keeps ``lef`` so that 1.3
  rebuilds byte for byte. 27 of the 44 nets lie outside the DRC sample and rely on the router's
  check (*Release 1.4 (commit 099cd64, r35)*).

1 GHz grade
-----------

* The 1 GHz grade has twice the LVT cells of the 900 MHz grade, and its standard cells leak a fifth
  more (238 against 199 uW at SS). No leakage recovery was tried (*The 1 GHz grade: a second
  implementation of the same RTL (r33)*).

Compact derivative
------------------

* The compact derivative's context SRAM is clocked 157 ps before the registers' mean arrival at SS
  (110 ps at most in the 900 MHz grade), chosen for hold at its inputs. Its 30 ps skew bound also
  gives its pcie_clk tree 17 ps of skew instead of 5 ps. Both pass the clock tree check (*Compact
  derivative of the 900 MHz block*).
* The compact derivative reached the routing rule in its third floorplan. No outline between the
  full one and 70% was tried, and its DRC sample holds 56 of its 280 windows (*Compact derivative
  of the 900 MHz block*).

PRP pool derivative
-------------------

All in *PRP pool derivative of the 900 MHz block*:

* Its pcie_clk setup is +275 ps at SS against +435 ps in the 900 MHz grade. The worst path runs
  from the ``prp_rready`` input (1.0 ns budget) through a hold buffer and the read port's tracking
  logic.
* Its SQ banks' clocks lead the registers' mean by 125 and 127 ps at SS (110 ps at most in the 900
  MHz grade), chosen for hold at their inputs, and its core_clk tree inserts 330 to 371 ps at SS
  against 294 to 345 ps. All pass their checks, and their causes in the tree were not taken apart.
* It has 1,000 more LVT cells than the 900 MHz grade (4,141 against 3,141), and no leakage
  recovery was tried. Its SRAM figures rest on views that charge every macro the same clock energy
  and leakage whatever its size.
* A keep-out in front of its strip-facing macros was tried and not taken, because its layout broke
  the slew limit on the top of the scan_en tree. The tree's top levels drive 24 buffers each over
  the whole die, a structure that a floorplan change can push over the limit. The signed layout
  keeps 90 ps of slew margin on its worst pin.
* Its floorplan was reviewed after its first trials had reached global route and one had been
  routed, not before any layout.
