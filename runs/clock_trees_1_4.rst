=============================
Clock trees of the two grades
=============================

Both clock pins are on the north edge, core_clk at x = 93.9 um and pcie_clk at x = 204.6 um, above
the east strip that holds the pcie_clk registers. Each tree has a ``BUFx12`` root placed near the
middle of its registers, a tree of LVT buffers from the root to the clock gates and the ungated
registers, and under each of the 26 pcie_clk gates a tree of its own, mostly two levels deep.
The tree builder gives every register of a clock the same number of stages, so the ungated
registers (synchronizers, crossing pointers, reset logic and spare flops) are reached through
extra buffers with a fanout of one.

``make clock-delay`` runs ``scripts/clock_delay.tcl`` once for each clock and corner and writes
``clock_delay_<clock>_<corner>.txt`` beside the own checks. It follows the path to the latest and
to the earliest register and averages every stage over all registers. The arrivals are the timer's
late rising arrivals with the constraints' 5% late derate and their ``BUFx4`` driver at the clock
port, as the clock tree check reads them. Skew here is the latest less the earliest register
arrival, without pessimism removal or the hold edge, so it is not sign-off's skew. The figures come
from these two runs:

* 900 MHz grade: ``make clock-delay`` on ``build/flow/10_eco.def`` (``9f7008ca...``) with
  ``10_eco.spef`` (``904f92f0...``), the layout of release 1.3.
* 1 GHz grade: ``make GRADE=1ghz clock-delay`` on ``build/flow_1ghz/9_final.def`` (``cab6a68d...``)
  with ``9_final.spef`` (``a0fefdfd...``), the grade's layout at the time of the run. A later
  rebuild of that layout will change the figures.

Insertion delay and skew
========================

========  ======  ==================  ====================  ==================  ====================
Clock     Corner  900 MHz, ps         900 MHz skew, ps      1 GHz, ps           1 GHz skew, ps
========  ======  ==================  ====================  ==================  ====================
core_clk  SS      294.0 to 344.7      50.7                  326.5 to 371.3      44.8
core_clk  FF      163.7 to 198.6      34.9                  190.3 to 221.1      30.8
pcie_clk  SS      245.1 to 250.6      5.4                   210.0 to 220.9      10.9
pcie_clk  FF      139.6 to 144.2      4.7                   116.6 to 124.8      8.2
========  ======  ==================  ====================  ==================  ====================

Where the pcie_clk delay goes
=============================

The table gives the mean over all registers at SS. Each level shows the cells on it and their
delay plus that of the wire into the next level. Level 0 is the port, with the constraints' driver,
and the net from the pin down to the root buffer.

=====  ====================================  ===========  ====================================  ===========
Level  900 MHz cells                         900 MHz ps   1 GHz cells                           1 GHz ps
=====  ====================================  ===========  ====================================  ===========
0      port and 80.8 um of input net         23.2         port and 76.0 um of input net         28.6
1      root ``BUFx12``, fanout 4             40.3 + 3.0   root ``BUFx12``, fanout 7             48.0 + 6.2
2      4 buffers                             31.4 + 1.0   7 buffers                             38.6 + 1.3
3      6 buffers                             27.5 + 0.4   18 gates, 8 buffers                   23.8 + 0.2
4      16 buffers                            29.4 + 0.4   8 gates, 34 buffers                   32.9 + 1.9
5      18 gates, 5 buffers                   22.6 + 0.2   130 buffers                           34.0 + 0.9
6      8 gates, 30 buffers                   32.2 + 1.9
7      129 buffers                           33.9 + 0.9
total  cells 217.1, wires 7.8, port 23.2     248.1        cells 177.3, wires 10.4, port 28.6    216.3
=====  ====================================  ===========  ====================================  ===========

* Cells carry 87.5% of the mean insertion delay in the 900 MHz grade and 82.0% in the 1 GHz grade.
  The tree's wires carry 3.1% and 4.8%, and the port with its input net 9.3% and 13.2%. Every
  stage costs 22 to 48 ps at SS, and the largest is the root buffer (43.3 ps and 54.2 ps).
* 1,450 of the registers sit behind clock gates. The gate costs them 21.3 ps (900 MHz) and
  22.6 ps (1 GHz), and the two levels below it 68.0 ps and 68.7 ps. The grades differ above the
  gate: 4.1 buffers and 135.6 ps in the 900 MHz tree, 2.1 buffers and 96.5 ps in the 1 GHz tree.
  The 1 GHz placement spreads the pcie_clk registers over x = 170.3 to 223.2 um, against 194.3 to
  223.2 um in the 900 MHz layout.
* In the 900 MHz layout a leaf net drives 4 to 36 registers, and 82 of the 129 leaf nets drive 7
  to 10. Within a leaf net the registers differ by 0.5 ps on average and 2.3 ps at most (0.6 and
  2.0 ps in the 1 GHz layout). The leaf drivers switch within 5.2 ps of each other in the 900 MHz
  layout and 8.9 ps in the 1 GHz layout, which is most of the skew.

The spare flops
---------------

In the 900 MHz layout the six spare flops of clusters 16, 25 and 34 share leaf nets with the
crossing and synchronizer flops next to them, each net driven by a ``BUFx8``:

* cluster 16 on ``clknet_leaf_17_pcie_clk`` (7 registers), 8.6 to 9.2 um from its driver, adding
  0.90 fF of pins and about 9.2 um (1.27 fF) of wire, 43% of the net's load;
* cluster 25 on ``clknet_leaf_25_pcie_clk`` (9 registers), 3.2 um away, adding 0.90 fF and 0.55 fF,
  25% of the load;
* cluster 34 on ``clknet_leaf_27_pcie_clk`` (10 registers), 1.3 to 1.7 um away, adding 0.90 fF
  and 0.15 fF, 18% of the load.

Each of the three leaf buffers hangs below a buffer with a fanout of one, which brings the ungated
branch to the depth of the gated ones. No tree cell serves spare flops alone, so above the leaf
nets the spares add no load. They are clocked at 247.0 to 249.3 ps, inside the range of the other
registers. In the 1 GHz layout only cluster 16 is on pcie_clk, on ``clknet_leaf_11_pcie_clk``.

The rise of release 1.2
=======================

The tree stage was run again by the router on copies of each grade's placed database
(``6_scan_stitch.odb``) in a scratch folder, outside ``build``. The script repeated the steps of
``flow/cts.tcl`` up to the tree (electrical repair, SRAM clock pins taken off, clock gates to LVT,
the same tree options) and took the named register clocks off the pcie_clk root net first. The
unchanged runs gave the tree builder's figures of the two layouts' own logs (191 and 180 buffers,
the same depth and latency). The figures are the builder's own latency, which the release 1.1 and
1.2 records quoted, and the timer's arrivals on the placement estimate with the layout
constraints. No variant was routed or extracted.

=========================================================  ==========  =====  ============  ============
Variant                                                    Root-net    Path   Builder, ps   Estimate, ps
                                                           sinks       depth
=========================================================  ==========  =====  ============  ============
900 MHz base as built, 6 spare flops                       136         7      249.9-252.9   262.4-265.5
no spare flops                                             130         5-6    216.2-220.8   227.1-231.8
cluster 16's two spare flops off                           134         6      224.5-234.0   235.7-245.7
only cluster 16's spare flops left                         132         6-7    241.4-244.6   253.5-256.8
spares kept, 6 functional flops beside cluster 34 off      130         5-6    214.7-224.7   225.5-235.9
spares kept, 6 functional flops far from them off          130         6      226.4-229.9   237.7-241.3
1 GHz as built, 2 spare flops                              132         5      203.6-214.4   213.8-225.1
1 GHz, no spare flops                                      130         5      207.2-216.2   217.6-227.0
=========================================================  ==========  =====  ============  ============

The root-net sinks are the 26 clock gates and the ungated registers. The rise comes from the depth
of the tree, not from wire or load:

* On the release 1.2 placement, the six spare flops take the tree from 5 or 6 stages to 7, one
  buffer level more above the gates for most registers and two for some, and each stage costs
  about 30 ps at SS.
* Taking six functional flops off instead shortens the tree too, to 5 or 6 stages beside cluster
  34 and to 6 far from the clusters. The spare flops are not special. The builder's number of
  levels changes with the set of root-net sinks, and on this placement 130 to 136 sinks lie across
  that step.
* The spare flops' own load (0.9 fF of pins and at most 1.3 fF of wire on each of three leaf nets)
  and the tree's wires (7.8 ps in all) are far too small to explain 20 ps.
* Release 1.1's 228 to 231 ps fits the depth-6 variants (224.5 to 234.0 ps and 226.4 to
  229.9 ps). Its layout was not rebuilt, so its depth is inferred, not measured.
* The 1 GHz tree stays at 5 stages with or without its two spare flops.

Not checked
===========

* No tree without the spare flops was routed, extracted or timed for setup and hold, and no change
  to the flow was tried. Joining the spare flops to the nearest leaf after the tree, as the flow
  does for the SRAM clocks, would keep them out of the builder's sink count, but any later change
  of the root-net sinks can cross the same step.
* The builder reports no rule for its number of levels. The step was found by the eight tree builds
  above only.
* The core_clk reports of both grades were written by the same runs and are not discussed here.
