===========================================
Compact derivative of the 900 MHz block
===========================================

The next DPU's storage tile has a smaller slot for the translator. The compact derivative is the
900 MHz block (the RTL at head, the same constraints, the same ports on the same edges in the same
order) in a 3:2 die sized for 70% starting utilization: 198.018 x 132.030 um (26,144 um2) against
227.826 x 152.010 um (34,632 um2). Its plan is section Compact derivative of *vblk_xlat floorplan,
grid and timing*, and its review is section Compact derivative of *vblk_xlat design review*.

It is built with ``GRADE=compact`` in folders ending ``_compact``. The constraints are the 900 MHz
files themselves, the design file is ``design.json`` (the 900 MHz bench), and the sign-off file is
``signoff/vblk_xlat_compact.toml`` with the locked limits ``signoff/vblk_xlat_compact.limits.toml``.
``flow/outlines.tcl`` holds every setting in which the compact layout differs from the full one, and
``FLOORPLAN`` (set from ``GRADE``) picks them. The 900 MHz and 1 GHz layouts rebuilt with these
scripts came out byte-identical to releases 1.3 and 1.4.

Trials
======

Each trial ran the flow from the floorplan to ``8_1_global_route``. At that stage the record reads the
summary, the router's congestion reports, the map of ``make congestion-map`` (the guides' wires per
gcell over the router's adjusted capacity, the fuller of the two directions in each pixel, macros
framed in white; the guides count wire only roughly, so the map shows where and not how much), the
picture of the units and, for the first trial, the 30 worst setup endpoints at SS. Setup and hold
below are the stage's own estimate at global route, before the repair on the extracted routes.

=====  =========================================  ==========  ========  ===========  ============  ============
Run    Change                                     Setup SS    Hold FF   Overflow     core_clk      Cells, um2
                                                  ps          ps        after        tree (SS,     (util.)
                                                                        repair       builder)
=====  =========================================  ==========  ========  ===========  ============  ============
r36    plan as reviewed: strip 32 um, SQ row at   +41.5       -6.5      2 edges      317 to        10,724
       the strip, corridor 12 um, tree as full                                       337 ps        (73.8%)
r37    SQ row 8 um back from the strip; core_clk  +49.9       +9.8      1 edge       259 to        10,719
       tree with ``ICGx8DC`` gates, skew 30 ps                                       283 ps        (73.8%)
r38    SQ east bank mirrored to face the strip    +51.1       +10.3     none         254 to        10,686
                                                                                     278 ps        (73.6%)
r39    side run of r37: SQ channel 14 um, row     +27.2       +8.0      1 edge       261 to        10,678
       6 um back                                                                     282 ps        (73.6%)
r40    side run of r38: context SRAM mirrored     +49.0       +8.4      1 edge       267 to        10,638
       to face the corridor                                                          294 ps        (73.4%)
r41    side run of r38: corridor 16 um            +39.1       +6.7      1 edge       255 to        10,656
                                                                                     284 ps        (73.5%)
=====  =========================================  ==========  ========  ===========  ============  ============

Placement density (``flow/density_map.py`` on ``6_scan_stitch.def``: cell area over the row area of
bins of 10 um) and the 30 worst setup endpoints at SS at ``8_1_global_route`` (``make worst-paths``,
placement estimate), where the trial's databases were still there to read. r37's and r39's were
overwritten by the next trial in the same folder before these were taken:

=====  ====================================  ========  ====================================================
Run    Density: median, 90th percentile,     Worst     The 30 worst endpoints by start and end unit
       largest                               ps
=====  ====================================  ========  ====================================================
r36    not kept                              +44.1     completion unit 23, CQE crossing 5, tag search 2
r38    0.73, 0.77, 0.79                      +63.7     translator to PRP builder 9, descriptor ingress to
                                                       chain parser 8, NoC transmitter 7, completion unit
                                                       5, translator to NoC transmitter 1
r40    0.73, 0.77, 0.81                      +54.5     completion unit 13, NoC transmitter 7, translator to
                                                       tag search 4, translator to PRP builder 3, CQE
                                                       crossing 2, tag search to completion unit 1
r41    0.73, 0.77, 0.79                      +41.2     completion unit 15, NoC transmitter 7, translator to
                                                       PRP builder 3, chain parser 2, translator to tag
                                                       search 2, descriptor ingress 1
=====  ====================================  ========  ====================================================

No bin in any of them is fuller than 0.85, against 0.47, 0.51 and 0.53 in the full layout, and
the east strip is no fuller than the rest. The worst endpoints are logic-deep cones in every trial,
none at an SRAM or a port, and the most wire on any of them is 27 ps (r36), 62 ps (r38), 48 ps
(r40) and 38 ps (r41). r40's worst path runs from the tag search
to the completion unit, across the context SRAM that it turned. The worst-paths run times the slow corner
alone on the placement estimate of the wires, while the stage's summary in the first table uses the
global routes, so the two differ by 3 to 13 ps. The estimates moved by up to 25 ps between trials
with the placement, so the trials were judged by the routes, and timing only had to stay well
inside 5% of the period (55 ps) of zero, which every trial did.

Every edge over capacity was over the router's adjusted capacity by one track with free tracks left
(``GRT-9010``), never a shortage of real tracks. r38 is the layout that went on. Its first route
left one edge over by one track at the south-east corner of the context SRAM, and the route after
repair, which is the one that detailed routing follows, had none (the router reports that it
stored no congestion marker, ``GRT-1279``).

Global-route use per layer, from the router's report of the first route at ``8_1_global_route``:

=====  ===============  =======  =======  =======  =======  =======  ==================
Layer  Full layout      r36      r37      r38      r40      r41      Full layout,
       (this head)                                                   release 1.0 (r23)
=====  ===============  =======  =======  =======  =======  =======  ==================
M2     21.3%            27.3%    27.5%    27.8%    27.4%    27.1%    20.0%
M3     24.0%            30.8%    30.6%    30.4%    29.9%    29.9%
M4     28.8%            35.9%    36.6%    36.8%    36.1%    35.6%    27.1%
M5     19.5%            25.1%    24.7%    24.2%    23.7%    23.6%
M6     27.3%            34.8%    35.3%    33.1%    32.7%    33.0%    26.2%
M7     19.5%            25.3%    24.3%    22.9%    23.0%    23.8%    21.4%
=====  ===============  =======  =======  =======  =======  =======  ==================

The full layout's figures of this head come from ``build/flow/8_1_global_route.log`` of the 1.2 base,
and those of release 1.0 from *Known risks* in the closing record. The compact layout uses each
layer about 6 to 8 points more, close to the 1/0.75 of the area less the shorter wires: the router's
total wirelength is 650,000 um against 718,000 um.

r36: the plan as reviewed
-------------------------

.. image:: compact_t1_units.png
   :width: 640

.. image:: compact_t1_congestion.png
   :width: 520

Global placement reached a minimum feasible density of 0.786 against its target of 0.85, and the
44 spare clusters came out as the plan counted (38 from the lattice and 6 in the pin channels and
by the macros). The 30 worst setup endpoints at SS are the logic-deep cones of the full layout: 23
in the completion unit's cycle, 5 in the CQE crossing's read side and 2 in the tag search, with
wire at most 27 ps of any of them and none at an SRAM or a port (``runs/compact_r36_paths.txt``).

The router left two edges over after repair, both by one track. One lies at the west edge of the
east SQ bank (x = 129.4 um, y = 99.2 um), the other in the band just below that bank
(x = 137.9 um, y = 78.1 um). The map shows the east SQ bank full on M6, the only horizontal layer
over a macro, and the sources of the band edge are ``rd_out`` nets of the SQ banks on their way to
the egress flops in the strip. The strip beside the SQ row is 32 um wide here, and the units
picture shows the egress flops (``u_sq_buffer``) filling it and spilling into the band. The clock
tree came out longer than the full layout's (317 to 337 ps by the builder, against 291 to 314 ps).

r37: the SQ row stands back, and the tree changes
-------------------------------------------------

.. image:: compact_t2_congestion.png
   :width: 520

The SQ row moved 8 um west, so the egress flops have the full layout's 40 um of strip beside the
east bank. The same run took the two tree changes of *Clock trees of the two grades*: the 96 core_clk
gates of 64 or more registers became ``ICGx8DC`` and the skew bound 30 ps. The band edge went away,
and the tree fell to 259 to 283 ps. One edge stayed at the east bank's pin column (x = 121.4 um,
y = 93.5 um). Among the 356 nets that cross that bank on M6 at x = 138 um, 268 are ``rd_out`` nets
of both banks and 58 ``wd_in`` nets of the east bank, whose write staging the placer had put east
of it.

r38: the east SQ bank faces the strip
-------------------------------------

.. image:: compact_t3_congestion.png
   :width: 520

With the east bank mirrored, its read data and its write data from the staging in the strip reach
its pins without crossing it, and only bank 0's read data crosses. The SQ edges went away. The first
route left one edge by one track under the context SRAM's south-east corner (x = 63.3 um,
y = 45.0 um), where the traffic between the west half and the band passes under the context SRAM,
and the route after repair had none. Setup at SS came to +51.1 ps, and the tree to 254 to 278 ps.

The map's hottest region is now the strip of rows west of the context SRAM's lower half
(x = 30 to 47 um, y = 45 to 85 um) and the context SRAM itself on M6. The request logic lies on both
sides of the context SRAM, and the wires between them pass over it on M6 or under it, where its
84 um height leaves 41.7 um of rows. None of its edges is over capacity.

Side runs
---------

Three more floorplans ran beside the main line, each in a build folder of its own:

* r39 widened the SQ channel to 14 um (row 6 um back) instead of turning the bank. The edge at
  the east bank's pin column stayed (x = 123.1 um).
* r40 turned the context SRAM to face the corridor. The corner edge stayed (x = 63.3 um), and the
  tree came out 13 to 17 ps later.
* r41 widened the corridor to 16 um, which moves the context SRAM 4 um west. The corner cleared,
  but an edge appeared at the context SRAM's pin column (x = 42.8 um), where its pins face the
  narrower west region.

Each left one edge over by one track after repair, so r38 stayed the layout.

The routed layout (r42)
=======================

r38's floorplan and settings went on to the detailed route, the repair on the extracted routes and
the fill without a change. The detailed router ended with no violation, and the first sign-off run
on the result passed every check but two that could not pass before the layout existed: ``rebuilt``,
since ``views/compact`` was not yet written, and ``record``, since ``runs/signoff.csv`` had no row for
the level. Both passed in the run with ``--record`` that followed, which also wrote the rows.

.. image:: compact_units.png
   :width: 640

.. image:: compact_routed.png
   :width: 640

Against release 1.4's 900 MHz grade (r35, whose layout is release 1.3's), with sign-off's figures
where sign-off gives them:

===============================================  ============================  ============================
Figure                                           900 MHz grade (r35)           Compact derivative (r42)
===============================================  ============================  ============================
Die, um and um2                                  227.826 x 152.010, 34,632     198.018 x 132.030, 26,144
Core, um and um2                                 221.346 x 147.690, 32,691     191.538 x 127.710, 24,461
Cells at the start (scan netlist), utilization   9,654 um2, 51.9%              9,657 um2 and 108 um2 of
                                                                               spares, 69.9%
After placement and scan stitching               10,194 um2, 53.6%             10,147 um2, 71.4%
After the clock tree and its repair              10,676 um2, 55.1%             10,651 um2, 73.5%
After global route and its repair                10,700 um2, 55.1%             10,686 um2, 73.6%
Final                                            10,701 um2, 55.1%             10,686 um2, 73.6%
Instances: functional, spares, spare ties        49,146, 918, 102              49,253, 756, 84
Routed wire, um: M2, M3, M4                      71,628, 150,444, 135,311      57,615, 130,406, 116,770
Routed wire, um: M5, M6, M7                      112,165, 89,308, 27,635       102,735, 87,284, 26,679
Routed wire, um, all                             586,491                       521,490
core_clk insertion and skew, SS                  294.0 to 344.7 ps, 50.7 ps    268.1 to 316.5 ps, 48.4 ps
core_clk insertion and skew, FF                  163.7 to 198.6 ps, 34.9 ps    146.3 to 178.5 ps, 32.2 ps
pcie_clk insertion and skew, SS                  245.1 to 250.6 ps, 5.4 ps     194.1 to 211.5 ps, 17.4 ps
pcie_clk insertion and skew, FF                  139.6 to 144.2 ps, 4.7 ps     105.8 to 122.6 ps, 16.8 ps
Setup, func, SS                                  +111.0 ps                     +100.8 ps
Setup, shift, SS                                 +571 ps                       +576.9 ps
Hold, worst of both modes (FF)                   +8.6 ps                       +9.7 ps
Power on the bench workload, TT                  52.3 mW, 45.4 mW in SRAMs     52.5 mW, 45.3 mW in SRAMs
Leakage, TT                                      0.920 mW                      0.920 mW
Standard-cell leakage, TT and SS                 16.1 and 199.3 uW             16.6 and 203.9 uW
Static drop, worst rail                          1.065%                        1.076% (7.5 mV)
RVT cells and area                               47,025, 10,095.9 um2          46,670, 10,051.4 um2
LVT cells and area                               3,141, 453.3 um2              3,423, 506.4 um2
Spare clusters, farthest functional cell         51, 25.2 um                   42, 22.6 um
M7 tracks kept free                              1,187 of 3,560                1,032 of 3,094
===============================================  ============================  ============================

The 900 MHz cell areas after the tree and routing are those of its 1.2 base, whose cells the
metal-only change of 1.3 kept. Its wire lengths come from ``make wire-lengths`` on ``10_eco.def``
and its tree figures from *Clock trees of the two grades*. The compact tree figures are those of
``make clock-delay GRADE=compact``, its cell census that of ``make vt-area GRADE=compact``, and
its spare figures those of its spare check. The standard-cell leakage comes from ``make leakage``
on each hand-off netlist, without the SRAMs' 902.3 uW.

What the area cost and gained:

* Timing lost 10 ps at SS. The ten worst endpoints (below) are logic-deep cones of the completion
  unit, the descriptor ingress into the chain parser, the translator into the PRP builder and the
  message formatter, with 14 to 24 levels and at most 32 ps of wire. None of them starts or ends at
  an SRAM or a port. The die has 11% less routed wire in all.
* The core_clk tree is 26 to 28 ps shorter at SS than the 900 MHz tree, by the wider clock gates,
  with about the same skew. The 30 ps skew bound applies to pcie_clk as well, whose tree came out
  shorter but with 17 ps of skew instead of 5 ps. The context SRAM's clock now leads the registers'
  mean arrival by 157 ps at SS (110 ps at most in the 900 MHz grade), chosen for hold at its inputs
  as in the full layout. The worst input setup into the SRAMs stays positive.
* The drop barely moved, against the design review's estimate of up to 1.42%. The worst rail is
  still set by the SRAMs' current rising through M7 to M8, which the compact grid keeps as it was.
* Power is the same within 0.2 mW. The compact layout has 282 more LVT cells and 355 fewer RVT
  cells, and its standard cells leak 3% more at TT and 2% more at SS. Sign-off's leakage, which the
  SRAMs' typical views dominate, is the same in both.
* The die needs 42 spare clusters instead of 51 for the same 30 um reach.

The ten worst setup endpoints at SS, on sign-off's extracted parasitics with the functional
constraints (``make worst-paths GRADE=compact WORST_STAGE=9_final WORST_COUNT=10
WORST_SDC=constraints/func.sdc WORST_SPEF=build/signoff/vblk_xlat_compact/parasitics/SS.spef``,
``runs/compact_worst_paths.txt``). The own run gives +98.9 ps at the worst endpoint, against
sign-off's +100.8 ps:

====  ========  ===================================================================  ===================================================================  ======  =======
Rank  Slack ps  Start                                                                End                                                                  Levels  Wire ps
====  ========  ===================================================================  ===================================================================  ======  =======
1     +98.9     u_completion.u_completion_unit.walk_tag[0]                           u_completion.u_completion_unit.u_front_gate.u_cell                   24      20.2
2     +100.7    u_completion.u_completion_unit.back_queue[0]                         u_completion.u_completion_unit.index_address[61]                     21      11.7
3     +105.3    u_request.u_desc_ingress.place[0].stored[57]                         u_request.u_chain_parser.slot[0].page[9].stored[51]                  17      8.3
4     +105.3    u_request.u_desc_ingress.place[0].stored[57]                         u_request.u_chain_parser.slot[1].page[9].stored[51]                  17      8.4
5     +105.8    u_request.u_translator.issue_valid                                   u_request.u_prp_builder.pool_wr_data[30]                             18      32.0
6     +106.2    u_completion.u_noc_transmitter.u_message_formatter.punt_rd_index[4]  u_completion.u_noc_transmitter.u_message_formatter.message_flit[36]  14      26.3
7     +106.6    u_request.u_desc_ingress.place[0].stored[57]                         u_request.u_chain_parser.slot[0].page[1].stored[51]                  17      8.9
8     +107.7    u_request.u_desc_ingress.place[0].stored[57]                         u_request.u_chain_parser.slot[0].page[5].stored[51]                  17      7.6
9     +107.7    u_request.u_desc_ingress.place[0].stored[57]                         u_request.u_chain_parser.slot[1].page[12].stored[51]                 17      4.1
10    +108.8    u_request.u_desc_ingress.place[0].stored[57]                         u_request.u_chain_parser.slot[1].page[14].stored[51]                 17      11.7
====  ========  ===================================================================  ===================================================================  ======  =======

Not checked
===========

* No outline between the full one and 70% was tried, and no other arrangement than the three side
  runs. r38 met the routing rule before detailed routing, so the miss rule of three floorplans did
  not come into play.
* The congestion map counts the guides' wires, not the router's own demand, and reads higher than
  the router's report on M3 and M4. The hot regions that it shows were the ones where the router's
  overflow lay.
* The trials' setup and hold are the flow's estimates at global route. Only r42 was routed,
  extracted and signed off.
* The DRC deck ran on a sample of 56 of the die's 280 windows, as sign-off draws them.
