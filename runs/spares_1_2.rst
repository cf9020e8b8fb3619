=========================================
Spare cells in the base of 1.2 (r27, r28)
=========================================

Release 1.2 lays the release 1.1 RTL out anew with spare cells for metal-only changes. The
floorplan, the macros, the pins, the power grid and the M7 stripes are those of 1.1. The layout is
built straight from the synthesis of ``rtl/`` by ``make layout``, and the 1.0 rebuild that 1.1
started from is retired. The plan (mix, count, distance and wiring) is section Spare cells of
*vblk_xlat floorplan, grid and timing*.

Each cluster holds two each of ``INVx2``, ``BUFx2``, ``NAND2x1``, ``NOR2x1`` and ``SDFHx1``, one
each of ``NAND3x1``, ``NOR3x1``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1`` and
``AO22x1``, all RVT, and its own ``TIEHIx1`` and ``TIELOx1``. The kinds serve the late changes most
likely here: a status or opcode decode, a counter or pointer compare, an enable or clear, a mux and
a retimed bit. The limit of 30 um from any functional cell to a full cluster keeps a one-gate fix
to about 80 ps at SS, inside the 90 ps to which the slowest paths are sized. 51 clusters give 918
spares, 1.9% of the 49,146 functional instances.

The spare stage
===============

``flow/spares.tcl`` runs after global placement as stage ``5_spares``, before scan stitching. It
finds the rows, the macros with their halos, the pin channels and the M7 stripes in the database,
lays a lattice of 9 by 6 sites over the core and adds clusters where rows are still farther than
a pitch from one. Each cluster is laid out in four rows, legalized with the design and held
``FIRM``. Its log in r28:

::

    spares: lattice of 9 x 6 at 24.6 x 24.6 um gives 47 sites
    spares: 9266 row points
    spares: extra site at 145.7 139.1 for 91 row points, the farthest 55.0 um from a cluster
    spares: extra site at 119.8 13.3 for 69 row points, the farthest 44.7 um from a cluster
    spares: extra site at 163.0 11.6 for 56 row points, the farthest 40.5 um from a cluster
    spares: extra site at 146.2 111.0 for 38 row points, the farthest 31.9 um from a cluster
    spares: 51 sites, largest distance 24.8 um from a row point and 31.1 um from a placed cell (at 124.8 121.2)
    spares: cluster  0 at   15.5   14.5 core_clk, flops near: u_request 874
    spares: cluster 16 at  212.3   39.1 pcie_clk, flops near: u_prp_read 936, u_reset 25
    spares: 918 spare cells in 51 clusters

The placed cell at 31.1 um lies over an SQ bank at global placement, where no row is, and is
legalized elsewhere. Two earlier versions of the stage were not kept. Both judged cover on the
cells of the day:

* The first put each extra cluster at the free place nearest the farthest cell. It gave 53
  clusters, four of them in or at the mouth of the SQ channel (judged at global route).
* The second put it at the free place nearest the mean of the uncovered cells around the farthest
  one. It still gave 53, three in the SQ channel and one at its mouth (routed, with setup +93.2 ps
  and hold +10.2 ps by the router's extraction).

Buffers that the tree and repair add later could still lie out of reach of either, so the kept
version judges cover on points along the rows, and needs 51 clusters.

.. image:: units.png
   :width: 720

The picture is the final layout of r28 by unit, with the spare and tie cells in black and each
cluster framed and numbered.

Spare check
===========

``make spare-check`` on the r28 hand-off:

::

    spares: 51 clusters, 51 full
    spares: 49146 functional cells, largest distance 25.19 um from rebuffer1690 to cluster 30 at 113.83 88.69 um (limit 30 um)
    spares: 2244 inputs on their own tie nets, flop clocks from core_clk (96), pcie_clk (6)
    spares: 1020 spare and tie outputs checked for loads
    spares: 102 spare flops checked against 16 chains
    spares: 1020 of 1020 stage spare and tie cells kept with master, place and orientation
    SPARE CHECK PASS

Each of its six planted faults (``make own-checks-faults``) was refused with the message of its own
kind: a spare deleted, the clusters near the south-west corner deleted (227 cells then farther
than 30 um), an input moved off its tie net, a design load moved onto a spare output, a spare flop
put into a chain and a spare given a larger master. The other ten own faults were refused too.

``make handoff-check-faults`` first refused six of its seven bad views. The Liberty fault lowered
the setup tables of ``desc_tdata[0]`` by 2 ps, which the new guard band absorbed, so the check
passed the view. The fault now lowers them by 6 ps, 2 ps past the block's own figure, and the check
refuses it at 1.97 ps optimistic.

What the first layout showed (r27)
==================================

r27 was the first layout with spares. Sign-off passed, but two own checks did not:

* The hand-off Liberty check refused the SS view. The writer put the setup check of a falling
  ``prp_arvalid`` 3.45 ps below the block's own. The router's timer and OpenSTA agree on that path
  (three full adders from the pin to ``u_prp_read.u_port.prp_arready``) within 0.03 ps, and the
  rising edge agreed exactly, so the error is the writer's. Its cause was not found. Every setup
  table of the views is now raised by 4 ps after writing, and the check reads no view as
  optimistic for setup.
* The floorplan check in CI stopped chain 7 after 488 flops and counted 1,432 flops in no chain.
  Repair had put a clock inverter (``CKINVDC``) on that chain's data net, which the check did not
  follow, and the count included the 102 spare flops. Both are fixed in the check.

Reading the ``scan_en`` tree for the second finding showed a flow fault that releases 1.0 and 1.1
share. Timing-driven placement drives ``scan_en`` through a tree of its own, of buffers and
inverters (1,211 cells in r28's placement). Stitching removed buffers only and stopped at the first
inverter of each branch, so below it the placer's cells stayed, without dont_touch, and the
floorplan check, which also walked buffers only, never saw them. Walking the final DEFs through
buffers and inverters gives:

=================  ===================================  ====================================
Layout             ``scan_en`` tree                     Widest net
=================  ===================================  ====================================
release 1.1 (r26)  73 stitch buffers over 778 placer    46 loads
                   buffers and 124 inverters
r27                1 stitch buffer over the placer's    not counted
                   tree
r28                889 stitch buffers                   24 loads
=================  ===================================  ====================================

Stitching now takes out inverter pairs too, and stops if an enable pin would end up inverted. In
r28 its tree of 3 levels reaches all 20,378 enable pins. Final setup rose from 89.9 to 98.7 ps at
SS by the router's extraction, and 1,257 fewer cells were placed.

Sign-off
========

r28 gave SIGNOFF PASS with 29 checks passed and frozen, antenna, levels, faults and record not
applicable (record because the run wrote ``runs/signoff.csv``). ``equiv`` and ``rtl`` ran on the
final netlist with the spares in it and passed, and so did the own equivalence proof of the
stitched netlist in CI. The spare outputs and the tie-high outputs are among the 1,001 unloaded
drivers of the hand-off parasitics check.

Before and after
================

Release 1.1 is r26 (its release run), release 1.2 is r28. Both sign-off runs passed.

================================  ====================  ====================  =========================================
Figure                            1.1 (r26)             1.2 (r28)             What moved it
================================  ====================  ====================  =========================================
setup, func SS / TT / FF          +97.9 / +372.8 /      +111.0 / +366.9 /     new placement and repair
                                  +433.8 ps             +429.6 ps
setup, shift SS                   +556.4 ps             +571.4 ps             new placement
hold, SS / TT / FF                +26.2 / +22.4 /       +35.7 / +20.0 /       new repair, within the 6 ps goal
                                  +9.6 ps               +8.6 ps
placed instances                  49,488                50,166                1,020 spares and ties added
functional instances              49,488                49,146                new repair
cell area                         10,441.3 um2          10,549.2 um2          131.6 um2 of spares and ties
wire                              583,752 um            585,830 um            new routing, spare tie nets
power at TT                       51.99 mW              52.33 mW              clock power +0.24 mW (102 spare flops)
leakage at TT                     0.919 mW              0.920 mW
static drop                       1.065% (7.454 mV)     1.065% (7.455 mV)
pcie_clk insertion at SS          228 to 231 ps         250 to 253 ps         new tree, cause not isolated
stock DRC markers (74 windows)    40,471                40,544                see below
die area                          34,631.8 um2          34,631.8 um2          unchanged
LEF, pin order                    ``d0efe46b...``,      the same              unchanged
                                  ``19b1f0e7...``
coverage, mutants                 99.8%, 28/30, 19/20   99.8%, 28/30, 19/20   RTL unchanged
================================  ====================  ====================  =========================================

DRC markers by window
=====================

Sign-off samples 74 of the 368 windows, and its draw depends on the layout, so 69 windows were
sampled in both runs. ``scripts/drc_windows.py`` finds each window's tile from its GDS and compares
the stock markers of the tiles that both runs sampled (r26's drc folder was kept from its run):

::

    drc windows: 23 x 16 tiles, 74 sampled before, 74 after, 69 in both
    total       37266    37537     +271
    by rule: LIG.LISD.S.7 +122, LIG.S.4-5 -20, M1.S.2 -50, M4.S.3 -4, M4.S.4 -4, M4.S.5 +131, M5.S.5 +24, V0.S.1 +39, V5.M6.AUX.2 +33
    sampled before only: 5 tiles, 3018 markers
    sampled after only: 5 tiles, 2807 markers

Twelve of the common tiles hold the centre of a spare cluster. They gained 345 markers (5,696 to
6,041), most of them V5.M6.AUX.2 (+111), LIG.LISD.S.7 (+64), M4.S.5 (+62), LIG.S.4-5 (+47), V0.S.1
(+36) and M1.S.2 (+33), so the abutted spare cells and their tie wires bring stock markers of
their own. The other 57 tiles lost 74. Every marker is in a stock class, and sign-off counts no DRC
violation beyond them.

Not checked
===========

* No metal-only change has been made with the spares. The ECO stage ran on the 1.2 base once,
  without a script, and gave back the final DEF unchanged.
* The DRC sample holds 12 of the 51 cluster centres. The other clusters were seen only by the
  router's check, which was clean.
* The writer's setup error at ``prp_arvalid`` is covered by the guard band, not explained.
* The raise of the pcie_clk insertion delay was not traced to its cause.
