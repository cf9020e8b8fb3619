===================
vblk_xlat releases
===================

Each release is one commit of this repository. Its release run is ``make signoff
SIGNOFF_FLAGS=--release`` in a clean checkout of that commit with an empty build folder, and its
record is kept in ``runs/`` under the title given below. The RTL is frozen at commit d452176, and
the status map changes of releases 1.1 and 1.3 and the LBA shift mend of release 1.7 are its only
changes since.

=======  =======  ===========================================================  ======================
Release  Commit   What changed                                                 Record
=======  =======  ===========================================================  ======================
1.0      1c402f9  the block at 900 MHz, 22 queues, seven SRAMs                 *Release 1.0 (commit
                                                                               1c402f9, r23)*
1.1      d469a3b  one row of the status map, by an ECO on the routed 1.0       *Release 1.1 (commit
                  database                                                     d469a3b, r26)*
1.2      d0f952b  a new base layout of the 1.1 RTL with 51 clusters of 18      *Release 1.2 (commit
                  spares with their own tie cells                              d0f952b, r30)*
1.3      0c239ff  two rows of the status map, by a metal-only ECO on the       *Release 1.3 (commit
                  routed 1.2 base                                              0c239ff, r32)*
1.4      099cd64  the 1 GHz grade, a second layout of the same RTL in the      *Release 1.4 (commit
                  same outline and pins                                        099cd64, r35)*
1.5      6b9cb43  the compact derivative, the same RTL, constraints and pin    *Release 1.5 (commit
                  order in a die a quarter smaller                             6b9cb43, r43)*
1.6      58a0ba0  the PRP pool derivative, the PRP pool in one 256x256 SRAM    *Release 1.6 (commit
                  in the 900 MHz grade's die and pins                          58a0ba0, r54)*
1.7      7a3f2c9  the length check at LBA shift 7; new layouts of all four     *Release 1.7 (commit
                  configurations from synthesis on                             7a3f2c9, r60)*
=======  =======  ===========================================================  ======================

The steps behind them are recorded in *Closing under the frozen outline (r19 to r23)*, *ECO for
release 1.1: status map (r25)*, *Spare cells in the base of 1.2 (r27, r28)*, *Metal-only ECO for
release 1.3: two status map rows (r31)*, *The 1 GHz grade: a second implementation of the same RTL
(r33)*, *Compact derivative of the 900 MHz block*, *PRP pool derivative of the 900 MHz block* and
*Release 1.7 (commit 7a3f2c9, r60)*.

Building a release
==================

The head builds four configurations, the 900 MHz grade by default and the others with ``GRADE=``,
each in folders that carry its name. Each is laid out from ``rtl/`` (``rtl/prp256/`` for the pool
of the PRP pool derivative) from synthesis to ``9_final``, with every spare free:

* The 900 MHz grade: final DEF 28ff79eb..., GDS e51f0cd7..., views under ``views/``, sign-off file
  ``signoff/vblk_xlat.toml``.
* The 1 GHz grade (``GRADE=1ghz``), closed at core_clk 1.000 ns at SS in the same outline, with
  every PIN section and the pin order identical to the 900 MHz grade's: final DEF 928aad5d...,
  views under ``views/1ghz``, sign-off file ``signoff/vblk_xlat_1ghz.toml``.
* The compact derivative (``GRADE=compact``), the same RTL with the 900 MHz constraints and pin
  order in a die of 198.018 x 132.030 um (26,144 um2) sized for 70% starting utilization: final DEF
  c57e8d9c..., views under ``views/compact``, sign-off file ``signoff/vblk_xlat_compact.toml``.
* The PRP pool derivative (``GRADE=prp256``), with the PRP pool in one ``fakeram7_256x256`` (file
  list ``design_prp256.json``) and the 900 MHz constraints, die and pins, so that the chip can put
  it into the 900 MHz grade's slot: final DEF 46ee6bf8..., views under ``views/prp256``, sign-off
  file ``signoff/vblk_xlat_prp256.toml``.

An earlier release, 1.0 to 1.6, is built by checking its commit out and running ``make signoff
SIGNOFF_FLAGS=--release`` there. The metal-only ECO stage, its start check and its mask list,
which made release 1.3, are built that way at release 1.6 (commit 58a0ba0), whose 900 MHz grade
is release 1.3 byte for byte.

Release 1.7
===========

The release run r60 built the four layouts side by side and signed them off in turn in 2 hours 22
minutes. Each gave SIGNOFF PASS with nothing open, 30 checks passed and frozen, antenna, levels
and faults not applicable, with the lock, equivalence, RTL, rebuilt and record checks passed, and
every own check, the spare check and every hand-off check passed for each. Every final DEF equals
that of its record run (r55, r57, r58, r59), and every view equals the committed one.

======================================  ==============  ==============  ==============  ==============
Figure (r60)                            900 MHz grade   1 GHz grade     Compact         PRP pool
======================================  ==============  ==============  ==============  ==============
core_clk period                         1.111 ns        1.000 ns        1.111 ns        1.111 ns
Setup, func, SS                         +99.6 ps        +82.4 ps        +97.5 ps        +98.3 ps
pcie_clk setup, SS                      +431.8 ps       +417.8 ps       +445.4 ps       +298.7 ps
Scan shift and crossings, SS            +546.8 ps       +459.9 ps       +493.2 ps       +516.0 ps
Hold, FF                                +8.9 ps         +9.8 ps         +9.2 ps         +8.6 ps
Static IR drop (goal 1.5%)              1.065%          1.193%          1.076%          0.887%
Power, bench workload at TT             52.48 mW        58.14 mW        52.38 mW        44.38 mW
Starting utilization                    51.96%          52.01%          69.88%          51.91%
Spare clusters, all full                51              51              42              49
Placed instances with spares and ties   50,836          50,861          49,711          50,758
LVT cells (no SLVT)                     3,382           5,586           2,968           3,460
======================================  ==============  ==============  ==============  ==============

The timing, drop and power figures are from the sign-off reports of r60, the rest from its own
checks, and the instance counts from the layout's summary. *Release 1.7 (commit 7a3f2c9, r60)*
gives the layouts and the runs.

Pictures
--------

``runs/units.png`` shows the layout of the 900 MHz grade with its cells coloured by
unit, the seven SRAMs named, the reserved M7 stripes shaded and the 51 spare cell clusters framed
and numbered, and ``runs/routed.png`` the same layout as routed. ``runs/eco_1_3_area.png`` shows the
spares and wires of the 1.3 change. ``runs/grade_1ghz_units.png`` and ``runs/grade_1ghz_routed.png``
show the 1 GHz grade, ``runs/compact_units.png`` and ``runs/compact_routed.png`` the compact
derivative, and ``runs/prp256_units.png`` and ``runs/prp256_routed.png`` the PRP pool derivative,
all of release 1.7.

Release 1.6
===========

The release run r54 built and signed off the four configurations in turn in 127 min 8 s. Each gave
SIGNOFF PASS with nothing open, with the lock, equivalence, RTL and rebuilt checks run and passed
(and frozen for the 900 MHz grade), and every own check, the spare check and every hand-off check
passed for each. The 900 MHz grade came out byte-identical to release 1.3, the 1 GHz grade to
release 1.4, the compact derivative to release 1.5 and the PRP pool derivative to r53, whose
abstract and pin order are byte-identical to the 900 MHz grade's.

Figures
-------

The table gives the figures of the release 1.6 run (r54), which equal those of releases 1.3 to 1.5
for the two grades and the compact derivative and those of r53 for the PRP pool derivative. Spares
and their tie cells are counted apart from the functional instances.

=====================================  ======================  ======================  ======================  ======================  ====================
Target                                 900 MHz grade           1 GHz grade             Compact derivative      PRP pool derivative     Measured by
=====================================  ======================  ======================  ======================  ======================  ====================
core_clk at SS, 0.63 V, 100 C          1.111 ns: setup         1.000 ns: setup         1.111 ns: setup         1.111 ns: setup +118.4  sign-off ``slack``
                                       +111.0 ps (func, SS)    +93.1 ps (func, SS)     +100.8 ps (func, SS)    ps (func, SS)
pcie_clk 500 MHz, asynchronous         setup +435 ps;          setup +444 ps;          setup +400 ps;          setup +275 ps;          sign-off ``slack``,
                                       crossings bounded at    crossings bounded at    crossings bounded at    crossings bounded at    ``crossings``
                                       1.111 ns with +571 ps   1.000 ns with +490 ps   1.111 ns with +577 ps   1.111 ns with +522 ps
Scan shift at 100 MHz                  setup +571 ps           setup +490 ps           setup +577 ps           setup +522 ps (shift,   sign-off ``slack``
                                       (shift, SS)             (shift, SS)             (shift, SS)             SS)
Hold, every mode and corner            +8.6 ps at FF           +8.8 ps at FF           +9.7 ps at FF           +9.1 ps at FF           sign-off ``slack``,
                                                                                                                                       goal of 6 ps
Uncertainty 3% setup, 10 ps hold       33.4, 60 and 300 ps;    30, 60 and 300 ps;      as the 900 MHz grade    as the 900 MHz grade    sign-off ``sdc``
                                       10 ps                   10 ps
Port budgets, both edges               as specified, from the  the same, in ps         the same, in ps         the same, in ps         sign-off ``sdc``,
                                       mean arrival                                                                                    ``clocks``
Full scan, synchronous reset           16 chains shift         16 chains shift         16 chains shift         16 chains shift         own scan shift check
                                       through                 through                 through                 through
No control output unknown after reset  none, RTL and netlist   none, RTL and netlist   none, RTL and netlist   none, RTL and netlist   own four-state check
3:2 outline                            227.8 x 152.0 um die    the same die, SIZE,     198.0 x 132.0 um die    the 900 MHz die, SIZE,  own outline check,
                                       (34,632 um2), 51.9% at  PIN sections and pin    (26,144 um2, goal       PIN sections and pin    sign-off goal,
                                       start                   order identical         26,200), 69.9% at       order identical; 51.9%  hand-off pin checks
                                                                                       start; pin order of     at start
                                                                                       the 900 MHz grade
Signals on M1 to M7, M8 and M9 power   met                     met                     met                     met                     sign-off ``routing``
A third of the M7 tracks free          1,187 of 3,560 tracks   the same stripes free   1,032 of 3,094 tracks   1,187 of 3,560 tracks   own M7 check
                                       free                                            free                    free
Static IR drop within 3% per rail      1.065% (goal 1.5%)      1.193% (goal 1.5%)      1.076% (goal 1.5%)      0.888% (goal 1.5%)      sign-off ``ir``
No SLVT instance                       none; 3,141 LVT cells   none; 6,259 LVT cells   none; 3,423 LVT cells   none; 4,141 LVT cells   own Vt census
Used-ring write within 8 cycles        7 cycles                7 cycles at 1.000 ns    7 cycles                7 cycles                bench, sign-off goal
One request every four cycles          3.405 cycles per        3.325 cycles per        3.405 cycles per        3.405 cycles per        bench, sign-off goal
                                       request                 request                 request                 request
About 50,000 instances                 49,146 functional,      50,660 functional,      49,253 functional,      49,134 functional, 882  sign-off
                                       918 spares and 102      918 spares and 102      756 spares and 84 tie   spares and 98 tie       ``placement``
                                       tie cells               tie cells               cells                   cells
Spare cells for metal-only changes     51 full clusters,       51 full clusters,       42 full clusters,       49 full clusters,       own spare check
                                       farthest cell 25.2 um   farthest cell 25.0 um;  farthest cell 22.6 um;  farthest cell 25.3 um;
                                       (limit 30 um); 22 used  none used               none used               none used
                                       by 1.3, 896 left
Metal-only change (1.3)                0 cells added,          not applicable (a new   not applicable (a new   not applicable (a new   sign-off ``frozen``,
                                       removed, resized or     layout)                 layout)                 layout)                 own mask list
                                       moved; masks M2 to M5
                                       and V1 to V4 only
DRC and LVS                            0 beyond a stock        0 beyond a stock        0 beyond a stock        0 beyond a stock        sign-off ``drc``,
                                       block; LVS clean        block; LVS clean        block; LVS clean        block; LVS clean        ``lvs``
Power, bench workload at TT            52.3 mW, 45.4 mW in     58.2 mW, 50.7 mW in     52.5 mW, 45.3 mW in     44.5 mW, 37.5 mW in     sign-off ``power``
                                       the SRAMs; leakage      the SRAMs; leakage      the SRAMs; leakage      the SRAMs; leakage
                                       0.920 mW                0.924 mW                0.920 mW                0.534 mW
=====================================  ======================  ======================  ======================  ======================  ====================
