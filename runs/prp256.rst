==========================================
PRP pool derivative of the 900 MHz block
==========================================

The chip's memory plan asks whether the translator can use fewer, wider SRAMs. The PRP pool
derivative builds the PRP pool on one ``fakeram7_256x256`` instead of four ``fakeram_256x64``
banks, so the block has four SRAM macros instead of seven. It keeps the 900 MHz constraints, die
(227.826 x 152.010 um) and pins, so that the chip can put it into the 900 MHz grade's slot. Its
plan is section PRP pool derivative of *vblk_xlat specification* and of *vblk_xlat floorplan, grid
and timing*, and its review is section PRP pool derivative of *vblk_xlat design review*.

It is built with ``GRADE=prp256`` in folders ending ``_prp256``. Its RTL is that of the 900 MHz
grade with ``rtl/prp256/prp_pool.sv`` and ``rtl/prp256/sram_256x256.sv`` in place of the four-bank
pool and its wrapper (file list ``design_prp256.json``, model ``sim/macros/fakeram7_256x256.sv``).
The sign-off file is ``signoff/vblk_xlat_prp256.toml`` with the locked limits
``signoff/vblk_xlat_prp256.limits.toml``, and ``flow/outlines.tcl`` holds its floorplan settings.
The flow, checks and constraints now take the SRAM masters from the configuration. With these
scripts the 900 MHz grade, the 1 GHz grade and the compact derivative were rebuilt in this build
folder and came out byte-identical to releases 1.3, 1.4 and 1.5 (final DEF 9f7008ca..., cab6a68d...
and 3d7e316d...).

The plan's arithmetic
=====================

=======================================  ============================  ============================
Item                                     900 MHz grade                 PRP pool derivative
=======================================  ============================  ============================
Pool macros                              4 x 16.72 x 42.0 um           1 x 33.25 x 84.0 um
Pool area, all macros, um2               2,809.0, 7,325.6              2,793.0, 7,309.7
Pool signal pins, pin edge               4 x 139 on 4 x 42 um          523 on 84 um
Pin pitch on the pool's edge             0.288 um (6 M4 tracks)        0.144 um (3 M4 tracks)
Scan netlist cells, start utilization    9,654 um2, 51.9%              9,647 um2, 51.9%
Pool accesses of one 32-byte beat        4 macros in one cycle         1 macro
Pool port use at one request in 4        one row write and one row     the same, 50%
cycles                                   read, 50%
Macro power counted in the drop          4 x 3 mW in four footprints   12 mW in one footprint
=======================================  ============================  ============================

The 84 um pool and the 84 um context SRAM cannot share a column of the 147.7 um core, so the pool
stands on the south edge at the east end of the macro area, under the east SQ bank, and the
context SRAM keeps its place on the north edge. The band between the pool and the SQ row is
16.85 um, and west of the pool the core is free from the south edge to the SQ row (100.8 um).

Trials
======

Each trial ran the flow from the floorplan to ``8_1_global_route`` at the flow's fixed 8 threads, in
a folder of its own with the settings it changed (``FLOORPLAN_TRIAL``). At that stage the record
reads the router's overflow, the map of ``make congestion-map`` with its use per layer, the
placement density (``flow/density_map.py``, bins of 10 um), the picture of the units and the 30
worst setup endpoints at SS. Setup and hold are the stage's own estimate, before the repair on
the extracted routes.

=====  ===========================================  ========  =======  ========  =============  ===========  ========
Run    Change                                       Setup SS  Hold FF  Overflow  core_clk tree  Cells, um2   Density
                                                    ps        ps       edges     SS, ps         (util.)      largest
=====  ===========================================  ========  =======  ========  =============  ===========  ========
r44    t1: the pool mirrored (pins east) with a     +63.4     +3.8     2         318 to 342     10,694       0.53
       10 um channel to the strip; SQ row as in                                                 (55.1%)
       the 900 MHz grade
r45    t2: t1 with the east SQ bank mirrored to     +59.7     +9.3     0         294 to 311     10,801       0.55
       face the strip                                                                           (55.4%)
r46    t3: t2 with the pool against the strip, out  +84.1     +6.2     0         331 to 351     10,664       0.59
       from under the SQ channel                                                                (55.0%)
r47    t4: t1 with the SQ row moved 55 um west,     +35.6     +6.4     1         314 to 332     10,754       0.56
       so that no macro stands over the pool                                                    (55.3%)
r48    t5: t3 with each clock built in a call of    +66.6     +9.4     0         191 to 205,    11,102       not taken
       its own (core_clk 25 ps, pcie_clk 10 ps)                                  by nets        (56.3%)
r49    t6: t3 with pcie_clk's top rebuilt at a      +83.1     +8.8     0         331 to 351     10,680       not taken
       10 ps bound                                                                              (55.0%)
r51    t7: t3 with a 10 um soft keep-out in front   +90.0     +6.2     0         321 to 335     10,748       0.54
       of the pool and the east SQ bank                                                         (55.2%)
=====  ===========================================  ========  =======  ========  =============  ===========  ========

Global-route use per layer, by the congestion map (the guides' wires over the router's adjusted
capacity), against the 900 MHz grade's base at the same stage:

=====  ======  ======  ======  ======  ======  ======
Layer  900     t1      t2      t3      t4      t7
=====  ======  ======  ======  ======  ======  ======
M2     20.5%   20.6%   21.2%   20.4%   22.7%   20.3%
M3     31.0%   30.7%   30.9%   30.7%   30.0%   30.9%
M4     32.3%   32.2%   32.2%   31.4%   35.3%   31.2%
M5     19.3%   18.7%   18.8%   18.7%   18.2%   19.0%
M6     23.9%   23.9%   23.0%   22.2%   25.5%   22.0%
M7     16.8%   16.3%   16.3%   16.7%   16.2%   17.6%
=====  ======  ======  ======  ======  ======  ======

t1: the plan as first written
-----------------------------

.. image:: prp256_t1_units.png
   :width: 640

.. image:: prp256_t1_congestion.png
   :width: 640

The router left two gcell edges over by two tracks after its repair, both at x = 151.1 um, at
y = 102.0 and 115.1 um: at the foot of the east SQ bank's pin column, where the bank's read data
leaves into the SQ channel and turns east. The map's hottest band is the same corner and the
16.85 um gap below the bank, where those wires meet the traffic of the band, with the sources
of both overflowing edges among the SQ read nets. The worst endpoints (``runs/prp256_t1_paths.txt``)
are logic paths of the descriptor ingress, the message formatter and the completion unit at
+67.7 to +84 ps, none at an SRAM. Hold at FF was +3.8 ps on pcie_clk before repair.

t2 and t3: the east SQ bank and the pool
----------------------------------------

t2 mirrored the east SQ bank to face the strip, as in the compact derivative, so that its read data
goes straight to the egress flops and its pins leave the narrow gap. The overflow went, but setup
fell to +59.7 ps on completion-unit paths. The pool still stood under the SQ channel (x = 141.3 to
174.6 um against a channel at 139.3 to 151.3 um), so the channel's wires came down onto the macro.
t3 put the pool against the strip (x = 151.3 to 184.6 um), out from under the channel, with its
pins facing the strip directly. It routed with no overflow, with +84.1 ps of setup, the least M2,
M4 and M6 use of the trials and 12 mm less global-route wire (698 against 710 mm). It was taken
on.

.. image:: prp256_congestion.png
   :width: 640

The map of the layout taken (r50, the same floorplan) runs hottest in the gcells of the east SQ
bank's pin column at x = 184.4 um (up to 182%), where 521 pins stand on every M4 track, and over
the east bank, where bank 0's read data crosses on M6. Windows of the map, against the 900 MHz
grade and the compact derivative at the same stage:

=================================================  ==================  ==================  ==================
Window (x, y in um)                                900 MHz grade       Compact derivative  PRP pool
=================================================  ==================  ==================  ==================
Pool's pin edge, 10 um of strip in front of it      PRP channels: M4    PRP channel: M4     M4 27.1%, M5 21.8%
(184.6 to 194.6, 2.2 to 86.2)                      9.5 and 15.9%, M5   8.8%, M5 10.7%
                                                   8.7 and 11.0%
East SQ bank's lowest rows, 10 um in front (12 um  not facing the      M4 93.1%, M6 66.9%  M4 78.4%, M6 62.0%
high)                                              strip
Beside the context SRAM, 10 um west of its pins    M3 37.1%, M5        M3 76.3%, M5 71.0%  M3 42.6%, M5 37.8%
                                                   29.7%
Gap over the pool (151.3 to 184.6, 86.2 to 103.0)  band of 58.9 um     band of 38.9 um     M4 41.3%, M6 33.8%
M6 over the pool                                   M6 22.0% over the   not measured        22.5%
                                                   PRP row
=================================================  ==================  ==================  ==================

The pool's pin edge is busier than the four banks' channels, because 512 data wires leave from one
edge instead of four, but it stays below a third of each layer. The compact derivative's two hot
places are much cooler here: the column beside the context SRAM carries about half of the compact
derivative's vertical use, since the full core is a quarter larger, and the lowest rows in front
of the east SQ bank run at 78% of M4 against 93%.

t4: the SQ row moved west
-------------------------

.. image:: prp256_t4_units.png
   :width: 640

t4 was a different arrangement: the SQ row moved 55 um west, so that no macro stands over the pool,
and the context SRAM with it. The completion unit then lay split around the context SRAM in the
west, its paths lost about 45 ps (+35.6 ps, ``runs/prp256_t4_paths.txt``), the SQ logic spread over
the whole north-east away from its banks, the clock tree grew to 1,996 cells, M4 and M6 use rose
by 3 points, and one edge stayed over. It was not taken.

t5 and t6: a skew bound for each clock
--------------------------------------

The compact derivative's single bound of 30 ps gave its pcie_clk tree 17 ps of skew. Here each clock
was to get its own bound (core_clk 25 ps, pcie_clk 10 ps), but the tree builder takes one bound a
call:

* t5 built each clock in a call of its own, on every net of its network (the port's net and the
  nets behind its gates). The builder then balanced each net alone: the registers of core_clk lay
  227.9 ps apart by the timer and those of pcie_clk 194.2 ps, against 67.4 and 39.6 ps in one
  call, and hold repair added 3,400 cells.
* t6 built both trees in one call at 25 ps and then rebuilt the top of the pcie_clk tree at 10 ps.
  The new top was not balanced against the branches behind the gates: the pcie_clk tree's own skew
  rose from 4.1 to 15.4 ps and its registers lay 54.0 ps apart instead of 39.6 ps.

Both trees therefore keep one call with a bound of 25 ps, the bound that core_clk needs, which
gives pcie_clk 4.1 ps of tree skew, as in the 900 MHz grade. The core_clk tree has no wide gates,
because the setup margin did not call for them.

t7: a keep-out in front of the strip-facing macros
--------------------------------------------------

The design review asked for room in front of the pool's and the east bank's pins, which face the
strip with only their halo (finding 3). t7 put a soft blockage of 10 um there. At global route it
gained 6 ps of setup and fewer gcells over 100% on M4, M5 and M6, but the hottest gcells, the east
bank's own pin column, stayed as they were. Routed (r52), its detailed route was clean, but the
sign-off run with ``--record`` failed ``electrical``: 14 input pins of the scan_en tree's second
level had a slew of 0.345 ns at SS against 0.32 ns, because its groups of 24 buffers moved apart
around the blocked strip. The keep-out was therefore not taken, and ``strip_keepout`` stays at 0.
The layout without it (r50) keeps 90 ps of slew margin on its worst pin.

Each trial's database stayed in its folder until its figures were taken, but a ``make picture`` in
the folders of t1 to t4 later rebuilt their placed stages with the released settings. t1, t2 and
t4 were then run again with their own settings (``FLOORPLAN_TRIAL``) in new folders and gave the
same global-route figures to the last digit. Their density figures come from those runs. t3's
density comes from its rebuilt placement, which lacks only a zero-width blockage of the first run.

The routed layout (r50, signed off as r53)
==========================================

t3's floorplan went on to the detailed route, the repair on the extracted routes and the fill
without a change. The detailed router ended with no violation. The first sign-off run (r50)
passed every check but ``record``, since ``runs/signoff.csv`` had no row for the level. After the
review and the trial of t7, the layout was rebuilt from the same settings (the placed DEF
506dccd3... again) and signed off with ``--record`` as r53: SIGNOFF PASS with 29 checks, and every
own check, the spare check and every hand-off check passed. All 17 own-check faults and 8 hand-off
faults of the derivative were refused on it.

.. image:: prp256_units.png
   :width: 640

.. image:: prp256_routed.png
   :width: 640

Against release 1.5's 900 MHz grade (the layout of release 1.3, with the figures of r35 as
recorded in *Compact derivative of the 900 MHz block*), with sign-off's figures where sign-off
gives them:

===============================================  ============================  ============================
Figure                                           900 MHz grade                 PRP pool derivative (r53)
===============================================  ============================  ============================
SRAM macros, their area                          7, 7,325.6 um2                4, 7,309.7 um2
Cells at the start (scan netlist), utilization   9,654 um2, 51.9%              9,647 um2, 51.9%
After placement and scan stitching               10,194 um2, 53.6%             10,171 um2, 53.5%
After the clock tree and its repair              10,676 um2, 55.1%             10,630 um2, 54.9%
After global route and its repair                10,700 um2, 55.1%             10,664 um2, 55.0%
Final                                            10,701 um2, 55.1%             10,665 um2, 55.0%
Instances: functional, spares, spare ties        49,146, 918, 102              49,134, 882, 98
Routed wire, um: M2, M3, M4                      71,628, 150,444, 135,311      69,713, 145,952, 129,791
Routed wire, um: M5, M6, M7                      112,165, 89,308, 27,635       106,054, 84,040, 31,271
Routed wire, um, all                             586,491                       566,821
core_clk insertion and skew, SS                  294.0 to 344.7 ps, 50.7 ps    329.7 to 370.5 ps, 40.8 ps
core_clk insertion and skew, FF                  163.7 to 198.6 ps, 34.9 ps    184.2 to 209.9 ps, 25.6 ps
pcie_clk insertion and skew, SS                  245.1 to 250.6 ps, 5.4 ps     247.8 to 257.3 ps, 9.5 ps
pcie_clk insertion and skew, FF                  139.6 to 144.2 ps, 4.7 ps     139.5 to 147.0 ps, 7.5 ps
SRAM clock lead on the register mean, SS         at most 110 ps                pool 85.3, context 102.3, SQ
                                                                               127.1 and 124.6 ps
Setup, func, SS (core_clk; pcie_clk)             +111.0 ps; +435 ps            +118.4 ps; +274.5 ps
Setup, shift, SS                                 +571 ps                       +522.0 ps
Hold, worst of both modes (FF)                   +8.6 ps                       +9.1 ps
Power on the bench workload, TT                  52.3 mW, 45.4 mW in SRAMs     44.5 mW, 37.5 mW in SRAMs
Leakage, TT                                      0.920 mW                      0.534 mW
Standard-cell leakage, TT and SS                 16.1 and 199.3 uW             16.7 and 204.9 uW
Static drop, worst rail and place                1.065% (7.46 mV) on PRP       0.888% (6.21 mV) on the pool
                                                 bank 1
RVT cells and area                               47,025, 10,095.9 um2          45,973, 9,974.2 um2
LVT cells and area                               3,141, 453.3 um2              4,141, 548.8 um2
Spare clusters, farthest functional cell         51, 25.2 um                   49, 25.3 um
M7 tracks kept free                              1,187 of 3,560                1,187 of 3,560
===============================================  ============================  ============================

The derivative's wire figures come from ``make wire-lengths GRADE=prp256``, its tree figures from
its clock tree check and ``make clock-delay GRADE=prp256``, its cell census from ``make vt-area
GRADE=prp256``, its standard-cell leakage from ``make leakage GRADE=prp256`` and its spare figures
from its spare check. The 900 MHz grade's power split comes from a sign-off run of its own power
check alone (``--only power``), which gave 52.33 mW as recorded.

What the memories cost and gained
=================================

The architectural figure is the number of SRAM accesses. ``make sram-accesses`` runs the workload
with a counter bound into every SRAM model (``scripts/sram_access_count.sv``):

=================================  ======================  ======================
SRAM accesses in the workload run  900 MHz grade           PRP pool derivative
=================================  ======================  ======================
PRP pool, reads                    960 (4 banks x 240)     240
PRP pool, writes                   720 (3 banks x 240)     240
Context SRAM, reads and writes     240 and 240             240 and 240
SQ banks, reads and writes         480 and 480             480 and 480
All SRAMs                          3,120                   1,920
=================================  ======================  ======================

Every list of the workload has three entries, so the fourth bank is never written there. A 32-byte
beat is one access of one macro instead of four, and a list row is one write.

Power is split by the sign-off run's per-instance report. The locked limits add 27 mW for the
macros in both configurations (12 mW for the pool or 4 x 3 mW for the banks, and 5 mW for each of
the other three), which the drop places in the macros' footprints. The rest comes from the kit's
SRAM views:

===================================  ====================  ===================================
Macro (views' part of its power)     900 MHz grade, mW     PRP pool derivative, mW
===================================  ====================  ===================================
PRP pool                             2.606, 2.605, 2.591,  2.614
                                     2.585 (four banks)
Context SRAM                         2.580                 2.575
SQ bank 0 and bank 1                 2.708 and 2.703       2.712 and 2.635
All SRAMs, views                     18.38                 10.54
Declared in the limits               27.0                  27.0
===================================  ====================  ===================================

The kit's SRAM views charge every macro the same energy on each clock edge (1.345 pJ, 2.43 mW at
900 MHz whether or not it is accessed) and the same leakage (0.129 mW), whatever its size, and only
a small switching part at the pins. The derivative's 7.8 mW less power and 0.39 mW less leakage
are therefore three clocked macros fewer in those views, not a measured property of a 256x256
array, and a real memory compiler's views would charge the wider macro more per access. The
access count above is the figure that does not rest on the views.

Timing kept its margin. The worst setup paths into and out of each SRAM, on sign-off's extraction
(``make macro-paths``, ``runs/prp256_macro_paths.txt``):

================================  ======================  ======================
SRAM, setup at SS                 900 MHz grade           PRP pool derivative
================================  ======================  ======================
PRP pool inputs                   +465.2 to +475.6 ps     +538.3 ps
PRP pool read data                +826.6 to +859.0 ps     +866.4 ps
Context SRAM inputs, read data    +301.3, +845.8 ps       +311.4, +867.1 ps
SQ banks' inputs                  +292.4, +293.2 ps       +279.9, +292.8 ps
SQ banks' read data               +832.7, +843.7 ps       +872.2, +891.4 ps
================================  ======================  ======================

The pool's read data goes straight east into the read data crossing and keeps the most margin of
any SRAM output. Its inputs start at the pool's own write register beside the macro.

Other costs, each within its limit:

* pcie_clk setup fell from +435 to +274.5 ps at SS. The worst path runs from the ``prp_rready``
  input (1.0 ns budget) through a hold buffer and the read port's tracking logic to
  ``prp_arready``. It was not changed.
* The core_clk tree inserts 35 ps more at SS with 10 ps less skew, and the SQ banks' clocks lead the
  register mean by 125 to 127 ps, against at most 110 ps, chosen for hold at their inputs. Both pass
  the clock tree check. Their cause inside the tree was not taken apart.
* The derivative has 1,000 more LVT cells than the 900 MHz grade, and its standard cells leak 4%
  more at TT and 3% more at SS. No leakage recovery was tried.
* The drop fell to 0.888%, with its worst place on the pool, against the review's concern that the
  current per M7 and M9 strap over the pool doubles. The 900 MHz grade's worst place is on the PRP
  row too (VSS at bank 1, VDD at bank 2, in the release 1.6 run), where four footprints of 3 mW
  stand beside each other.

The ten worst setup endpoints at SS, on sign-off's extracted parasitics with the functional
constraints (``make worst-paths GRADE=prp256 WORST_STAGE=9_final WORST_COUNT=10
WORST_SDC=constraints/func.sdc WORST_SPEF=build/signoff/vblk_xlat_prp256/parasitics/SS.spef``,
``runs/prp256_worst_paths.txt``). The own run gives +111.4 ps at the worst endpoint, against
sign-off's +118.4 ps:

====  ========  ============================================  ===================================================================  ======  =======
Rank  Slack ps  Start                                         End                                                                  Levels  Wire ps
====  ========  ============================================  ===================================================================  ======  =======
1     +111.4    u_completion.u_completion_unit.back_queue[0]  u_completion.u_completion_unit.index_address[63]                     20      6.6
2     +119.4    u_completion.u_completion_unit.back_queue[0]  u_completion.u_completion_unit.element_address[35]                   23      16.7
3     +121.1    u_cqe_crossing.cqe_data[96]                   u_completion.u_completion_unit.u_front_gate.u_cell                   21      15.5
4     +121.7    u_request.u_translator.punt_valid             u_completion.u_noc_transmitter.u_message_formatter.message_flit[20]  12      38.4
5     +121.9    u_completion.u_completion_unit.back_queue[0]  u_completion.u_completion_unit.element_address[36]                   24      16.8
6     +125.4    u_completion.u_completion_unit.back_queue[0]  u_completion.u_completion_unit.element_address[63]                   19      6.4
7     +126.0    u_request.u_chain_parser.page_count[0]        u_request.u_chain_parser.slot[1].page[7].u_gate.u_cell               15      5.3
8     +127.5    u_completion.u_completion_unit.back_queue[0]  u_completion.u_completion_unit.element_address[57]                   23      15.5
9     +129.2    u_completion.u_completion_unit.back_queue[0]  u_completion.u_completion_unit.element_address[52]                   23      15.3
10    +129.6    u_completion.u_completion_unit.back_queue[0]  u_completion.u_completion_unit.index_address[36]                     22      10.5
====  ========  ============================================  ===================================================================  ======  =======

All ten are logic-deep cones of the completion unit, the completion crossing into the completion
unit, the translator into the message formatter and the chain parser, none at an SRAM or a port.

Own timing against sign-off's
=============================

The worst-path report above gave +111.4 ps at the worst endpoint against sign-off's +118.4 ps. The
cause was taken apart on the final database and sign-off extraction of the release 1.6 run r54
(whose slacks equal those of r53 above), with ``make timer-paths GRADE=prp256``. It times the worst
endpoint, its paths through two chosen pins and one output port three times over the same
extraction and constraints: with the router's timer in its own reading, with the router's timer
reading a gate's inputs one by one from their tables, and with OpenROAD, the timer that sign-off
runs. The kept stages are in ``runs/prp256_timer_paths.txt``.

Both timers start from ``back_queue[0]`` at 442.5 ps and require 1,379.0 ps at
``index_address[63]``: the same clock arrivals, the 5% derate, 33.4 ps of uncertainty, 15.4 ps of
clock reconvergence pessimism and 17.5 ps of setup. Neither path passes an SRAM, so the pool's
10% derate does not enter. They part at the first gate behind the 22-load inverter
``rebuffer2053``:

==================================  ==========================  ==========================  ======================
Path to ``index_address[63]``       Router, own reading         Router, tables' reading     OpenROAD (sign-off's)
==================================  ==========================  ==========================  ======================
Through ``_50014_`` (OA332x1, L),   A2 to Y 62.6 ps; slack      A2 to Y 54.5 ps; slack      A2 to Y 54.5 ps; slack
entering at A2                      +111.4, the worst           +119.8                      +120.0
Through ``_50001_`` (OA332x1, R),   slack +117.9                slack +118.3, the worst     slack +118.4, the worst
entering at A1
==================================  ==========================  ==========================  ======================

``rebuffer2053`` drives both A2 and A3 of ``_50014_``. The router's timer takes inputs of a gate
that carry one signal as switching together, its default: A2 and A3 falling together turn off two
devices of the same stack, and it gives that arc 62.6 ps after the 5% derate, where the largest
of the kit's 19 tables for A2 to Y gives 51.9 ps before it and 54.5 ps after. That one arc costs
the path 8.1 ps, and 8.6 ps with the slower edge that it passes on, so ``_50014_``'s path becomes
the worst to the endpoint at +111.4 ps. OpenROAD reads the arc from its tables alone, so there the
path through ``_50001_``, which enters at A1 on a net of its own, stays the worst at +118.4 ps. With the router's timer reading the tables the same way, the
endpoint gives +118.25 ps against +118.43 ps. The 7 ps are therefore the router's timing of the
joined inputs, a difference between the timers, not between their inputs: the same SPEF at the same
corner, the same constraints and derates, the same SRAM view, and CRPR alike on both sides.

The router's reading is the more careful one, and the flow closes on it. The report now prints
both: ``make worst-paths`` adds a ``tables_ps`` column, the endpoint's slack with the inputs read
one by one, and names the worst endpoint of that reading (the call is the layout hook
``time_inputs_one_by_one``).

The same comparison over every setup endpoint of sign-off's SS run found two more differences,
both between the own scripts or the timers and neither at a failing or near endpoint:

* **The script's order, fixed.** The worst-path and SRAM path scripts read the constraints before
  the extraction. The constraints' port delays refer to the clock arrival at a register chosen
  while they are read (``at_mean_arrival``), so over no wires they chose another register, and 282
  register endpoints behind input ports came out up to 6.6 ps below sign-off's. Both scripts now
  read a stage as sign-off does, wires, constraints and wires again (``scripts/timed_stage.tcl``).
  After that, no register or SRAM endpoint of the derivative is more than 1.03 ps from sign-off's in
  the tables' reading.
* **Output ports, a difference between the timers, listed as open.** The output ports read up to
  30.1 ps lower in the router's timer than in sign-off's. At ``noc_kind[2]`` the router's timer
  takes the capture time of the output delay from its reference register's early arrival, 306.0
  ps, with 15.4 ps of reconvergence credit, and OpenROAD from its reference register's late
  arrival, 351.6 ps, without; the two timers' versions of ``at_mean_arrival`` also pick different
  registers, both within 0.2 ps of the 329.1 ps mean. The router's reading is the careful one for
  setup. The worst output port meets by +227.5 ps there against +250.3 ps at sign-off, so no result
  rests on it.

Each configuration, on its r54 final database and sign-off extraction (``make worst-paths
WORST_STAGE=`` its final stage, ``WORST_COUNT=10``, its functional constraints and sign-off's SS
SPEF), against sign-off's SS run of r54. The endpoints are sign-off's 41,797 (41,761 in the
derivative), all of which both timers time:

==================  ===============  ===============  ===============  =====================  ==================
Configuration       Sign-off worst   Router, own      Router, tables'  Register and SRAM      Output ports,
                    setup, ps        reading, ps      reading, ps      endpoints, largest     router less
                                                                       gap (tables'), ps      sign-off, ps
==================  ===============  ===============  ===============  =====================  ==================
900 MHz grade       +111.0           +110.2           +111.0           0.90                   -36.0 to 0
1 GHz grade         +93.1            +92.8            +92.9            0.92                   -32.1 to 0
Compact derivative  +100.8           +98.9            +100.7           0.95                   -33.2 to 0
PRP pool            +118.4           +111.4           +118.3           1.03                   -30.1 to +0.1
==================  ===============  ===============  ===============  =====================  ==================

In each configuration the worst endpoint of the tables' reading is sign-off's worst endpoint, within
0.2 ps of its slack, and each register and SRAM endpoint is within 1.03 ps, the largest gaps at SRAM
inputs. The joined inputs make the whole gap between the own reading and the tables'. It is 0.8 ps in
the 900 MHz grade, 0.3 ps in the 1 GHz grade and 1.9 ps in the compact derivative, where the worst
endpoint of the own reading is a clock gate's enable (+98.9 ps, +104.3 ps in the tables' reading).
The largest gap at an endpoint within 50 ps of the worst is 9.6, 14.0, 6.6 and 10.1 ps in the four.
The worst output port of the router's reading meets by +218.0, +174.0, +230.9 and +227.5 ps. The
four reports are ``runs/correlation_*_worst_paths.txt``.

The endpoint-by-endpoint comparison was run once from a scratch script and is not part of the
make flow; ``make worst-paths`` and ``make timer-paths`` give its figures at the worst endpoints.

Not checked
===========

* The floorplan was reviewed after the first trials had reached global route and one had been
  routed, not before any layout. The review's fixes changed no layout setting that was taken.
* t5 and t6 were judged at global route only, and t7's routed layout only by its sign-off run.
* The SRAM figures rest on typical views without layouts, so the drop places 12 mW in the pool's
  abstract footprint and the chip must merge the macro's layout.
* The DRC sample is sign-off's, which covers part of the die's windows, as for the other
  configurations.
* The compact derivative's map was read at the same stage of its release layout, the 900 MHz
  grade's at its base layout's global route.
