=============================
Clock trees of the two grades
=============================

Both clock pins are on the north edge, core_clk at x = 93.9 um and pcie_clk at x = 204.6 um, above
the east strip that holds the pcie_clk registers. Each tree has a ``BUFx12`` root placed near the
middle of its registers, a tree of LVT buffers from the root to the clock gates and the ungated
registers, and under each of the 26 pcie_clk gates a tree of its own, mostly two levels deep.
The tree builder gives every pcie_clk register the same number of stages (core_clk registers have
6 to 8), so the ungated pcie_clk registers (synchronizers, crossing pointers, reset logic and spare
flops) are reached through extra buffers with a fanout of one.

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

Where the core_clk delay goes
=============================

The table has the form of the pcie_clk one: the mean over all registers at SS, with the cells on
each level and their delay plus that of the wire into the next level. Levels 7 and 8 are averaged
over the registers whose paths reach them (15,978 and 89 of the 18,717 in the 900 MHz layout,
18,321 of the 18,721 in the 1 GHz layout) and the total over all registers, so the rows do not add
up to the total.

=====  ====================================  ===========  ====================================  ===========
Level  900 MHz cells                         900 MHz ps   1 GHz cells                           1 GHz ps
=====  ====================================  ===========  ====================================  ===========
0      port and 62.6 um of input net         20.4         port and 100.3 um of input net        35.0
1      root ``BUFx12``, fanout 3             44.3 + 9.2   root ``BUFx12``, fanout 3             48.2 + 14.6
2      3 buffers                             42.7 + 4.4   3 buffers                             46.2 + 6.4
3      14 buffers                            36.6 + 2.9   10 buffers                            45.4 + 6.0
4      10 gates, 20 buffers                  36.3 + 2.6   53 gates, 22 buffers                  34.0 + 1.2
5      141 gates, 29 buffers                 28.6 + 1.3   102 gates, 77 buffers                 31.0 + 2.4
6      24 gates, 253 buffers                 38.1 + 4.5   22 gates, 309 buffers                 36.6 + 2.5
7      2 gates, 903 buffers                  42.4 + 1.9   1,407 buffers                         39.2 + 1.2
8      5 buffers                             34.1 + 1.9
total  cells 262.9, wires 26.5, port 20.4    309.8        cells 279.8, wires 34.3, port 35.0    349.1
=====  ====================================  ===========  ====================================  ===========

* Cells carry 84.9% of the mean insertion delay in the 900 MHz grade and 80.1% in the 1 GHz grade.
  The tree's wires carry 8.6% and 9.8%, and the port with its input net 6.6% and 10.0%. A level
  costs 30 to 63 ps at SS, cell and wire together. The largest is the root level (53.5 ps and
  62.8 ps), whose output net runs about 170 um to three trunk buffers. The root stands in the
  middle of the registers, 63 um (900 MHz) and 100 um (1 GHz) from the pin.
* 17,962 registers sit behind the 177 clock gates. In the 900 MHz layout they pass 3.8 cells and
  174.6 ps above the gate, 24.9 ps in it, and 2.0 cells and 90.1 ps below it. The 1 GHz figures
  are 3.5 cells and 188.0 ps, 25.4 ps, and 2.5 cells and 101.0 ps. The 755 ungated registers (759
  at 1 GHz) get 6.7 cells and 286.9 ps of tree (6.5 cells and 306.6 ps), padded to the gated
  branches.
* Every clock gate of both clocks and both layouts is an ``ICGx1`` in LVT that drives a single
  ``BUFx12``, the root of the gate's own subtree, which drives the leaf buffers. The gate itself
  costs 20 to 33 ps. The builder balances the gates against their subtrees, so the gate inputs are
  clocked from 160.7 to 268.2 ps in the 900 MHz layout (177.5 to 299.7 ps at 1 GHz) and the time
  below the gate ranges from 31.8 to 125.4 ps (31.8 to 144.8 ps). The largest gates, the SQ
  egress entries (512 registers each) and the PRP builder's pool gate (284), get the earliest
  clock and the deepest subtree.
* In the 900 MHz layout the 1,000 leaf nets drive 1 to 46 registers, and 657 of them drive 12 to
  22 (median 17). The 1 GHz layout has 1,443 leaf nets of 1 to 36 registers, 699 of them with 6 to
  11 (median 11). Within a leaf net the registers differ by 1.5 ps on average and 5.8 ps at most
  (0.9 and 4.4 ps at 1 GHz).
* The leaf drivers switch within 49.8 ps of each other in the 900 MHz layout and 44.3 ps in the
  1 GHz layout, which is nearly all of the skew. The spread lies between whole gated branches. In
  the 900 MHz layout 651 of the 658 registers later than 330 ps are gated. The latest are the
  translation gates of the queue table (``u_request.u_queue_table.entry[*].u_xlat_gate``, 53
  registers each). Their gates are clocked at about 237 ps and their registers at 335 to 345 ps,
  and the latest path runs through a ``BUFx4`` on level 3. In the 1 GHz layout the latest are
  mostly the chain parser's descriptor gates (128 registers each), at 354 to 371 ps. The depth of
  a path says little about its arrival. Gated registers with 6, 7 and 8 stages average 301.9,
  311.2 and 318.9 ps in the 900 MHz layout.

The figures of the table and of the first, second and fourth bullets are those of the
``make clock-delay`` reports of the two runs named at the top. The per-gate figures of the third
and fifth bullets come from a scratch timer run (``spread.tcl``, not in the repository) on the
same DEF and SPEF files with the functional constraints at SS, which groups the register arrivals
by clock gate. The gates' masters and loads were counted in the two DEF files.

Levers for a shorter core_clk tree
----------------------------------

The tree stage was rebuilt on a copy of the 900 MHz placed database (``6_scan_stitch.odb``,
``78eba7dd...``) in a scratch folder outside ``build``. A scratch script
(``rebuild_core_tree.tcl``, not in the repository), run by the router at 4 threads with the flow's
environment and layout constraints, repeats the steps of ``flow/cts.tcl`` up to the tree
(electrical repair, SRAM clock pins taken off, clock gates to LVT), applies one variant, builds
both trees, reads the constraints again and times the placement estimate. It does not join the
SRAM clocks back. Nothing was routed or extracted. The unchanged run gave the tree of the flow's
own log exactly (1,228 buffers, 291.0 to 313.5 ps), and a second unchanged run gave the same
figures. Each run took about 15 s.

The builder column is its own latency range. The other columns are the timer's late rising
arrivals at the 18,717 register clock pins on the placement estimate, with the 5% late derate and
the port's ``BUFx4`` driver, and skew is the latest less the earliest. On the base tree the
estimate gives 305.5 to 329.2 ps at SS, against 294.0 to 344.7 ps on the routed and extracted
layout, so the table compares trees with each other and predicts no routed figure. A gate variant
swaps the 177 core_clk gates to the named LVT cell in place of ``ICGx1``.

==================================================  =======  ==============  =======================  ======  =======================  ======
Variant                                             Buffers  Builder, ps     SS min / mean / max      SS      FF min / mean / max      FF
                                                                                                      skew                             skew
==================================================  =======  ==============  =======================  ======  =======================  ======
Flow's options (base)                               1,228    291.0 to 313.5  305.5 / 318.2 / 329.2    23.7    172.9 / 183.1 / 192.4    19.5
``-sink_clustering_size 16``                        1,659    332.7 to 355.3  349.4 / 364.1 / 373.1    23.7    199.2 / 209.8 / 216.7    17.4
``-sink_clustering_size 32``                        1,768    320.0 to 338.6  336.0 / 348.5 / 355.5    19.6    190.6 / 198.4 / 205.6    14.9
``-sink_clustering_size 64``                        1,682    312.7 to 337.7  328.3 / 346.0 / 354.6    26.3    186.0 / 198.2 / 204.3    18.4
``-sink_clustering_max_diameter 20``                2,506    319.3 to 340.5  335.2 / 349.6 / 357.6    22.3    192.1 / 200.6 / 208.0    15.9
``-sink_clustering_max_diameter 50``                1,825    306.9 to 322.4  322.3 / 331.3 / 338.5    16.3    183.0 / 189.3 / 197.9    14.9
``-sink_clustering_max_diameter 100``               1,796    316.4 to 333.7  332.2 / 342.0 / 350.4    18.2    188.8 / 196.4 / 205.5    16.6
``-max_slew 50``                                    1,725    290.9 to 312.5  305.4 / 319.9 / 328.1    22.7    173.6 / 183.3 / 191.9    18.3
``-max_slew 60``                                    1,716    312.5 to 331.9  328.1 / 338.9 / 348.5    20.3    182.8 / 193.4 / 202.3    19.5
``-sink_clustering_buffer BUFx12``                  1,179    315.7 to 338.5  331.5 / 345.8 / 355.4    24.0    184.7 / 196.9 / 206.4    21.6
gates ``ICGx2``                                     1,689    296.6 to 315.3  311.4 / 320.4 / 331.0    19.7    176.7 / 184.2 / 191.7    15.0
gates ``ICGx3``                                     1,646    302.4 to 317.3  317.5 / 325.8 / 333.2    15.7    180.6 / 187.8 / 196.4    15.8
gates ``ICGx4``                                     1,248    280.6 to 309.6  294.6 / 307.6 / 325.1    30.5    169.3 / 180.4 / 192.5    23.3
gates ``ICGx5``                                     1,819    303.7 to 317.7  318.9 / 326.6 / 333.6    14.7    179.6 / 188.6 / 196.8    17.2
gates ``ICGx2p67DC``                                1,150    343.8 to 363.5  361.0 / 373.9 / 381.7    20.7    206.5 / 217.1 / 227.4    20.8
gates ``ICGx4DC``                                   1,070    298.5 to 314.7  313.4 / 321.9 / 330.4    17.0    176.9 / 185.0 / 193.7    16.8
gates ``ICGx5p33DC``                                1,222    274.8 to 300.5  288.5 / 302.4 / 315.5    27.0    163.4 / 176.2 / 186.2    22.9
gates ``ICGx6p67DC``                                1,878    313.0 to 330.2  328.7 / 338.8 / 346.7    18.1    188.1 / 195.6 / 203.5    15.4
gates ``ICGx8DC``                                   1,182    284.4 to 302.1  298.7 / 308.5 / 317.2    18.5    167.4 / 178.2 / 186.7    19.4
gates of 64 or more registers ``ICGx8DC``           1,211    292.4 to 312.8  307.0 / 318.9 / 328.4    21.4    172.3 / 182.7 / 191.3    18.9
``-distance_between_buffers 50``                    1,899    387.1 to 404.8  406.4 / 417.7 / 425.1    18.7    228.2 / 235.5 / 241.6    13.4
``-distance_between_buffers 100``                   1,213    314.7 to 339.2  330.5 / 343.5 / 356.1    25.6    184.8 / 195.5 / 206.8    22.1
root ``BUFx16f``                                    1,866    303.2 to 319.1  318.4 / 327.0 / 335.1    16.7    178.3 / 188.6 / 195.5    17.2
root ``BUFx24``                                     1,395    303.1 to 322.7  318.3 / 330.1 / 338.8    20.6    181.8 / 192.7 / 202.1    20.3
``BUFx16f`` and ``BUFx24`` added to the list        1,758    304.5 to 317.2  319.7 / 326.3 / 333.1    13.4    184.6 / 192.0 / 201.8    17.2
``-max_skew 29``                                    1,417    290.1 to 312.0  304.6 / 316.1 / 327.6    23.1    173.4 / 183.3 / 195.7    22.4
``-max_skew 30``                                    1,182    274.5 to 303.1  288.2 / 305.3 / 318.2    30.0    159.9 / 175.0 / 186.5    26.6
``-no_timing``                                      1,783    295.2 to 315.6  310.0 / 321.3 / 331.4    21.4    172.7 / 182.5 / 193.0    20.3
gates ``ICGx4``, ``-max_skew 40``                   968      263.3 to 294.3  276.4 / 290.4 / 309.0    32.6    155.3 / 167.3 / 184.3    29.0
gates ``ICGx5p33DC``, ``-max_skew 30``              1,116    260.0 to 289.4  273.0 / 290.2 / 303.9    30.9    153.3 / 169.2 / 182.6    29.3
gates ``ICGx8DC``, ``-max_skew 30``                 1,125    264.1 to 288.7  277.3 / 290.6 / 303.2    25.8    151.3 / 166.0 / 180.4    29.1
gates of 64 or more ``ICGx8DC``, ``-max_skew 30``   1,129    256.7 to 283.9  269.6 / 282.0 / 298.1    28.5    151.0 / 164.2 / 177.4    26.4
==================================================  =======  ==============  =======================  ======  =======================  ======

* The builder's help lists ``-sink_clustering_levels`` and ``-balance_levels`` as without effect,
  so they were not run. ``-apply_ndr half`` and ``full`` and ``-clone_clock_gates`` gave the base
  tree unchanged, because the estimate has no non-default rules and no gate was copied.
  ``-max_skew`` 26, 27 and 28 and ``-distance_between_buffers 200`` also gave the base tree, and
  ``-max_skew`` 35, 40 and 60 the tree of 30. ``-load_ratio 0.8`` gave nearly the tree of
  ``-max_slew 50``, and 0.5 a later one (343.8 ps).
* Every sink clustering option made the tree later, by 9 to 44 ps at the latest register. With a
  size or a diameter given, the builder makes 1,371 to 2,106 leaf buffers, against 1,034 of its own
  choosing.
* Larger gates alone move the latest register from 52.5 ps later (``ICGx2p67DC``) to 13.7 ps
  earlier (``ICGx5p33DC``), in no order of drive strength. ``ICGx2`` to ``ICGx5`` have the clock
  pin load of ``ICGx1`` in about the same width. The ``DC`` cells are 2.59 um wide against
  0.97 um and load the tree with 5.7 fF against 2.1 fF. Legalizing them moved cells by at most
  2.5 um.
* With ``ICGx8DC`` a gate drives 2 to 12 leaf buffers itself, and the 23 smallest gates drive their
  16 to 21 registers directly. The subtree buffer under the gate goes away, and the time below the
  gate falls from 91.4 to 60.5 ps. At ``-max_skew 25`` the builder spends most of that on balance.
  The gate inputs are then clocked 14.6 ps later (217.0 against 202.4 ps) and the latest register
  only 12.0 ps earlier.
* ``-max_skew 30`` lets the builder take out one buffer above 51 more gates (61 gates with three
  buffers above them, against 10). The latest register comes 11.0 ps earlier and the mean 12.9 ps,
  and the skew on the estimate rises from 23.7 to 30.0 ps at SS.
* Another root buffer or a buffer list with ``BUFx16f`` and ``BUFx24`` made the tree 4 to 10 ps
  later, ``-distance_between_buffers`` 100 and 50 made it 27 and 96 ps later, and ``-no_timing``
  2 ps.
* The two levers add up. ``ICGx8DC`` on all gates with ``-max_skew 30`` brings the latest register
  26.0 ps earlier and the mean 27.6 ps. On the 96 gates of 64 registers or more only (counted on
  the gate's output net before the tree), with the 81 smaller gates left as ``ICGx1``, the latest
  register comes 31.1 ps earlier and the mean 36.2 ps, with 28.5 ps of skew at SS. At FF that
  variant gains 15.0 ps at the latest register and 18.9 ps on the mean, and the builder uses 99
  fewer buffers.
* The root's place moves the port's share too. In the 18 runs that recorded it, the estimate
  reaches the root's input at 15.7 to 30.0 ps, against 24.5 ps in the base tree. The builder's
  help lists no option that places the root.

Because the builder changes its number of levels in steps, one variant can gain on one placement
and lose on another. The main variants were therefore run on a copy of the 1 GHz placed database as
well (``6_scan_stitch.odb``, ``4afe1e0d...``, with the 1 GHz layout constraints), whose unchanged
run gave the tree of its own flow log (1,829 buffers, 323.9 to 344.0 ps):

==================================================  =======  ==============  =======================  ======  =======================  ======
Variant                                             Buffers  Builder, ps     SS min / mean / max      SS      FF min / mean / max      FF
                                                                                                      skew                             skew
==================================================  =======  ==============  =======================  ======  =======================  ======
Flow's options (base)                               1,829    323.9 to 344.0  340.1 / 351.3 / 361.3    21.1    196.3 / 204.7 / 216.0    19.7
gates ``ICGx4``                                     1,257    291.3 to 319.9  305.9 / 322.6 / 335.9    30.0    172.6 / 185.8 / 200.2    27.6
gates ``ICGx8DC``                                   2,026    317.4 to 337.5  333.3 / 346.6 / 354.4    21.1    191.1 / 202.3 / 209.5    18.4
``-max_skew 30``                                    1,340    294.8 to 321.1  309.5 / 325.1 / 337.2    27.6    173.8 / 185.2 / 196.0    22.3
gates ``ICGx4``, ``-max_skew 40``                   1,049    281.0 to 316.3  295.0 / 315.5 / 332.2    37.2    166.3 / 181.8 / 197.5    31.1
gates ``ICGx5p33DC``, ``-max_skew 30``              1,065    270.5 to 294.8  284.0 / 296.1 / 309.6    25.5    159.3 / 171.6 / 185.3    26.0
gates ``ICGx8DC``, ``-max_skew 30``                 1,084    280.6 to 307.2  294.7 / 308.7 / 322.5    27.9    165.9 / 177.5 / 190.4    24.6
gates of 64 or more ``ICGx8DC``, ``-max_skew 30``   1,363    272.4 to 302.3  286.0 / 298.5 / 317.4    31.4    159.4 / 172.4 / 186.5    27.1
==================================================  =======  ==============  =======================  ======  =======================  ======

* ``ICGx8DC`` alone gained 12.0 ps at the latest register on the 900 MHz placement and 6.9 ps on
  the 1 GHz one, ``ICGx4`` 4.1 and 25.4 ps. Only ``-max_skew 30`` with ``DC`` gates gained more than
  25 ps on both placements (25.3 to 51.7 ps).
* ``-max_skew`` applies to both trees. At 30 the pcie_clk tree of the 900 MHz placement has 111 or
  112 buffers and about 176 to 205 ps instead of 191 buffers and 249.9 to 252.9 ps, with 23.5 to
  24.4 ps of builder skew instead of 3.0 ps. Building the two clocks in separate calls with
  ``-clk_nets`` does not avoid this, because the builder then leaves the nets behind the gates
  without a tree (insertion delays up to 2.5 ns on the estimate).

For the compact derivative the choice would be ``-max_skew 30`` and ``ICGx8DC`` in LVT for the core_clk
gates of 64 registers or more. On the two placements that brought the latest register 31.1 and
43.9 ps earlier and the mean 36.2 and 52.8 ps. The same pair of scratch runs, base against
variant, should first be made on the derivative's own placement, because its smaller core shortens
the trunks and may move the builder's level steps either way.

Not checked
===========

* No tree without the spare flops was routed, extracted or timed for setup and hold, and no change
  to the flow was tried. Joining the spare flops to the nearest leaf after the tree, as the flow
  does for the SRAM clocks, would keep them out of the builder's sink count, but any later change
  of the root-net sinks can cross the same step.
* The builder reports no rule for its number of levels. The step was found by the eight tree builds
  above only.
* The core_clk levers were timed on the placement estimate of two placements only. No variant was
  routed, extracted or taken through setup and hold repair, the enable paths into the larger gates
  were not timed, and the SRAM clocks were not joined to the rebuilt trees. The variant proposed
  for the compact derivative raises the skew on the estimate by 4.8 ps at SS and 6.9 ps at FF,
  and what that costs in hold buffers is not known. The compact derivative took the proposed
  variant, and its routed tree is recorded in *Compact derivative of the 900 MHz block*.
