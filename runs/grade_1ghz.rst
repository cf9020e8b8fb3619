==============================================================
The 1 GHz grade: a second implementation of the same RTL (r33)
==============================================================

The DPU's faster bin runs the storage tile's core clock at 1 GHz. The block is offered in a second
grade for it: the RTL of release 1.3 unchanged, the same outline, pins and pin order, closed at
core_clk 1.000 ns at SS (0.63 V, 100 C). The chip can place either grade in the same slot. pcie_clk,
the scan shift clock, the port budgets in ps and the 5% derates are those of the 900 MHz grade.
Setup uncertainty on core_clk is 30 ps (3%), and the clock crossings are bounded at one core period.

The grade is built with ``GRADE=1ghz``. Its constraints (``constraints/func_1ghz.sdc``,
``shift_1ghz.sdc``, ``layout_1ghz.sdc``) set the period and the uncertainty and then read the 900 MHz
files, whose values are now defaults. Synthesis of ``rtl/`` goes to ``build/synth_1ghz``, the layout
to ``build/flow_1ghz`` and ends at ``9_final``, and the hand-off views to ``build/handoff_1ghz``. The
committed views are under ``views/1ghz``. The sign-off file is ``signoff/vblk_xlat_1ghz.toml`` with
the design file ``design_1ghz.json``. The flow scripts, the floorplan, the spare mix and the
margins are those of the 900 MHz grade. The 900 MHz layout rebuilt from the new constraint files
came out byte-identical to release 1.3 (``9_final.def`` 216dc678..., ``10_eco.def`` 9f7008ca...).

The bench at 1.000 ns
=====================

The grade's bench runs at 1.000 ns with the bench files of release 1.3. Eleven runs pass there.
``pcie_reset`` does not end: its last part sweeps short pcie resets over ten phases of pcie_clk
against core_clk, and at exactly 1.000 and 2.000 ns the two clocks keep one phase (0.82 of a core
cycle), so the sweep waits for the other nine until the watchdog stops the run:

::

    sync 30 reached at 4933050
    BENCH FAIL: [24910550] watchdog: no transfer for 20000 core cycles (unresolved 0, outstanding 0, sync 30/21, desc 01, resets 11)

Bench, coverage and mutants all need every run to pass, so the three checks failed on that run. The
two clocks come from different sources and are asynchronous in the specification, so a fixed
phase is an artefact of the simulation. The grade's design file runs ``pcie_reset`` at a core
period of 0.998 ns instead. The phase then drifts by 0.004 of a core cycle each pcie cycle, all ten
short resets are judged to the edge (``flush handshakes of a pcie reset judged 19, to the edge 10``),
and the other eleven runs stay at 1.000 ns. Sign-off accepts a run within 1% of the period.

The run at exactly 1.000 ns stays as a listed miss. ``make bench-ratio`` (in CI) runs it in the
simulator and passes only when it ends at that watchdog after the sweep has started. With
``BENCH_RATIO_PERIOD=0.998`` the same target fails, because the run then passes. Note that at
1.000 ns the crossing FIFOs and synchronizers of the other eleven runs see one phase only. The RTL
is that of the 900 MHz grade, whose runs sweep the phase.

With that run the grade's bench gives 3.325 cycles per request (bar 4) and a used-ring latency of
7 cycles (bar 8). Coverage and mutants are those of the 900 MHz grade: 28 of 30 and 19 of 20
mutants caught, with the same survivors 6, 29 and 93.

First trial: placed at 1.000 ns
===============================

Synthesis of ``rtl/`` against the 1.000 ns constraints gave 42,321 cells (41,680 for the 1.2 RTL at
1.111 ns), 20,175 of them registers, and met the period by its own estimate with 7 ps to spare. The
trial then ran the 900 MHz floorplan, scan swap, pins, grid, global placement, spares and scan
stitching unchanged. At ``6_scan_stitch`` the worst setup endpoint at SS has +76.4 ps with ideal
clocks and the placement estimate. ``make worst-paths GRADE=1ghz`` lists the 30 worst endpoints
(``runs/grade_1ghz_trial_paths.txt``). Grouped by unit and cause:

.. list-table::
   :header-rows: 1

   * - Group (start unit to end unit)
     - Paths
     - Worst, ps
     - Levels
     - Wire, ps
     - Cause
   * - completion unit to completion unit (``back_queue[4]`` to ``element_address``,
       ``index_address``, ``index_next``)
     - 22
     - +78.9
     - 15 to 23
     - 4 to 24
     - the completion unit's cycle: the queue of the back entry selects the list address
   * - completion unit to tag allocator (``back_tag`` to ``grant_tag``)
     - 4
     - +76.4
     - 14 to 17
     - 8 to 12
     - the tag search: a returned tag joins the free search in the same cycle
   * - CQE crossing data to its read pointer (``cqe_data[96]`` to ``read_gray[2]``)
     - 1
     - +98.0
     - 26
     - 3
     - the crossing's read side decodes the entry before it moves the pointer
   * - descriptor ingress to chain parser (``stored[111]`` to ``data_over``)
     - 1
     - +102.7
     - 16
     - 22
     - descriptor fields into the chain parser's bounds check
   * - message formatter (``punt_rd_index`` to ``message_flit``)
     - 1
     - +103.3
     - 14
     - 44
     - the punt read index selects a flit word across the formatter
   * - PRP builder (``list_value`` to ``list_value``)
     - 1
     - +109.6
     - 14
     - 3
     - the list value's own update

No path among the 30 starts at an SRAM's clock-to-output or ends at an SRAM, and none touches a
port. Wire is at most 6% of a path's data delay. The paths are logic-deep cones inside two units,
and synthesis had already mapped them for 1.000 ns with LVT where they needed it.

Plan drawn from the paths
-------------------------

* Keep the floorplan, the macro places and the spare mix. Nothing in the 30 paths crosses the bus
  channels or waits on a long wire, so the places do not set the period.
* Keep the 900 MHz flow and its margins. The tree will add the SRAM clocks' lead, which the
  placed trial cannot show. If setup at SS after the tree falls below zero, look first at paths into
  the SRAMs and at the completion unit's cycle.
* No useful skew and no Vt change by hand: the worst cones have their launch and capture flops in
  the same unit, so skew would move the miss to the next stage of the same loop.
* Placed slack is +76.4 ps, far inside the 5% of the period (50 ps) that routing asks for, so the
  trial goes on to the tree and to routing as it is.

The trial was continued to routing in the same run, so r33 is both the trial and the grade's layout.

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup SS, ps
     - Hold FF, ps
     - What changed, what it gained
   * - r33
     - 6_scan_stitch
     - +76.4
     -
     - the trial: the 900 MHz flow at 1.000 ns, ideal clocks
   * - r33
     - 7_cts
     - +32.9
     - +4.4
     - the tree: launch latency about 450 ps, the same 30 worst cones
   * - r33
     - 8_1_global_route
     - +31.3
     - +5.7
     - 1 overflow track on 1 gcell edge
   * - r33
     - 9_final
     - +89.9
     - +10.3
     - routed with 0 violations, repaired on the extracted routes; the flow's own timer

After routing the 30 worst endpoints lie between +89.9 and +99.2 ps, the setup margin to which the
flow repairs on the extracted routes. The same groups lead: 19 paths of the completion unit's
cycle, 4 of the tag search, and single paths of the PRP builder, the chain parser, the translator
and the message formatter.

Because the first layout met every bar, no second run was made. The three attempts that the plan
would have taken for a negative path were not needed, and nothing is pending.

Sign-off of the grade
=====================

``make signoff GRADE=1ghz SIGNOFF_FLAGS=--record`` on r33 gave SIGNOFF PASS with 29 checks passed
(frozen, antenna, levels and faults not applicable) and wrote the grade's rows of
``runs/signoff.csv``. Every own check, the spare check and every hand-off check passed, the pin
compatibility with the 900 MHz views among them. The abstract, pin order and timing models are kept
in ``views/1ghz``.

The table sets the grade's figures beside those of release 1.3, the 900 MHz grade. The 1.3 column
comes from its release run (r32), which r35 repeated figure for figure, and, for the Vt census,
the clock trees and the cell leakage, from the rebuilt 1.3 layout (``10_eco.def`` 9f7008ca...). Slacks, power, leakage and drop are
sign-off's, the tree figures the own clock tree check's (latest less earliest register arrival),
and the Vt census ``make vt-area``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1 GHz grade (r33)
     - 900 MHz grade, release 1.3
   * - core_clk period
     - 1.000 ns
     - 1.111 ns
   * - setup, func, SS / TT / FF
     - +93.1 / +288.8 / +339.2 ps
     - +111.0 / +367.3 / +430.4 ps
   * - setup, shift, SS / TT / FF
     - +490.3 / +641.5 / +723.8 ps
     - +571.4 / +739.0 / +829.2 ps
   * - hold, func and shift, SS / TT / FF
     - +36.9 / +20.7 / +8.8 ps
     - +35.7 / +20.0 / +8.6 ps
   * - power, bench workload at TT
     - 58.2 mW (SRAMs 50.7 mW)
     - 52.3 mW (SRAMs 45.4 mW)
   * - leakage at TT, sign-off (all cells and SRAMs)
     - 0.924 mW
     - 0.920 mW
   * - standard-cell leakage, TT / SS
     - 19.9 / 238.4 uW
     - 16.1 / 199.3 uW
   * - RVT cells, count and area
     - 45,421, 9,885.0 um2
     - 47,025, 10,095.9 um2
   * - LVT cells, count and area
     - 6,259, 777.0 um2 (7.3% of the area)
     - 3,141, 453.3 um2 (4.3%)
   * - SLVT cells
     - none
     - none
   * - cell area, utilization
     - 10,662.0 um2, 55.5%
     - 10,549.2 um2, 55.1%
   * - instances (spares and ties included)
     - 51,680
     - 50,166
   * - core_clk insertion, skew at SS
     - 326.5 to 371.3 ps, 44.8 ps
     - 294.0 to 344.7 ps, 50.7 ps
   * - core_clk insertion, skew at FF
     - 190.3 to 221.1 ps, 30.8 ps
     - 163.7 to 198.6 ps, 34.9 ps
   * - pcie_clk insertion, skew at SS
     - 210.0 to 220.9 ps, 10.9 ps
     - 245.1 to 250.6 ps, 5.4 ps
   * - pcie_clk insertion, skew at FF
     - 116.6 to 124.8 ps, 8.2 ps
     - 139.6 to 144.2 ps, 4.7 ps
   * - static drop, worst rail
     - 1.193% (8.35 mV)
     - 1.065% (7.46 mV)
   * - DRC in the sampled windows
     - 0 beyond the stock classes; 40,440 stock markers
     - 0 beyond the stock classes
   * - spares
     - 51 full clusters, none used; farthest cell 25.0 um from one
     - 51 clusters, 22 used by 1.3; farthest cell 25.2 um
   * - bench
     - 3.325 cycles per request, latency 7
     - 3.405 cycles per request, latency 7

Speed and leakage
-----------------

The grade doubles the LVT cells (6,259 against 3,141) and takes 71% more LVT area. Synthesis chose
them for the deeper cones at 1.000 ns, and the repairs after the tree and on the extracted routes
swapped more. Sign-off's leakage at TT rises only from 0.920 to 0.924 mW, because the SRAMs' typical views carry
902.3 uW of it in both grades. The standard cells alone (``make leakage``, the hand-off netlist at
TT and SS) leak 19.9 uW against 16.1 uW at TT (+24%) and 238.4 uW against 199.3 uW at SS (+20%).
That is the speed's cost in leakage: about a fifth more cell leakage, 39 uW at SS, for 11% more
clock. Leakage stays under 2% of the block's power at TT, which the SRAMs and the clock tree set.
The 900 MHz column comes from the release run's report (r35) and from the 900 MHz hand-off netlist,
which is release 1.3's. Sign-off's power figure counts leakage at TT,
and leakage at SS is several times higher, so the chip's worst-case budget scales with it.
The unit picture counts 2,016 clock tree cells against 1,426, which was not broken down further.

DRC by window
-------------

Sign-off's deck ran on 74 of the 368 windows in each grade, drawn by layout, so 67 tiles were
sampled in both grades' runs of the release run (r35). ``scripts/drc_windows.py`` compares their
stock markers tile by tile (``--before`` the 900 MHz grade's drc folder, ``--after`` the grade's):

::

    drc windows: 23 x 16 tiles, 74 sampled before, 74 after, 67 in both
    total       36324    36389      +65
    by rule: LIG.LISD.S.7 -220, LIG.S.4-5 +104, M1.S.2 +112, M4.S.3 -8, M4.S.4 -4, M4.S.5 -108, M5.S.5 +14, V0.S.1 -41, V5.M6.AUX.2 +216
    sampled before only: 7 tiles, 4020 markers
    sampled after only: 7 tiles, 3716 markers

The common tiles hold 0.2% more markers, all in the stock classes, and no tile moves by more than
151 markers (tile 5,8) either way, which follows the new placement of cells and vias. The grade's sample also
holds 11 markers of ``GATE.S.1`` (the exact gate pitch) in tiles that only its run drew. Sign-off
counts it among the classes that stock blocks break, and it judged no marker beyond them in either
grade.

Worst setup paths at SS
-----------------------

A timer run on the final layout with sign-off's SS parasitics and the grade's functional
constraints (``make worst-paths GRADE=1ghz WORST_STAGE=9_final WORST_COUNT=10
WORST_SDC=constraints/func_1ghz.sdc WORST_SPEF=build/signoff/vblk_xlat_1ghz/parasitics/SS.spef``,
``runs/grade_1ghz_worst_paths.txt``) gives 92.8 ps at the worst endpoint, against sign-off's
93.1 ps, which reads its own copies of the libraries:

::

     1   92.8 ps  u_cqe_crossing.cqe_data[96] -> u_completion.u_noc_transmitter.u_message_formatter.u_drop_gate.u_cell/ENA  (19 levels)
     2   93.7 ps  u_request.u_translator.issue_valid -> u_request.u_tag_allocator.grant_tag[1]/D  (19 levels)
     3   94.0 ps  u_completion.u_completion_unit.walk_tag[0] -> u_completion.u_completion_unit.u_front_gate.u_cell/ENA  (20 levels)
     4   94.1 ps  u_request.u_translator.issue_valid -> u_request.u_tag_allocator.grant_tag[2]/D  (21 levels)
     5   95.9 ps  u_request.u_translator.issue_valid -> u_request.u_tag_allocator.grant_tag[3]/D  (21 levels)
     6   96.4 ps  u_request.u_translator.issue_valid -> u_request.u_tag_allocator.grant_tag[0]/D  (19 levels)
     7   97.0 ps  u_completion.u_completion_unit.back_queue[4] -> u_completion.u_completion_unit.index_next[14]/D  (15 levels)
     8   97.3 ps  u_completion.u_completion_unit.back_queue[4] -> u_completion.u_completion_unit.index_next[15]/D  (15 levels)
     9   98.3 ps  u_completion.u_completion_unit.back_queue[4] -> u_completion.u_completion_unit.element_address[63]/D  (17 levels)
    10   99.7 ps  u_completion.u_completion_unit.back_queue[4] -> u_completion.u_completion_unit.element_address[60]/D  (16 levels)

The worst path ends at the enable of the message formatter's drop gate. It starts at the CQE
crossing's data, which selects whether a completion is dropped. The others are the tag search and
the completion unit's cycle of the plan above.

Pictures
========

.. list-table::

   * - .. image:: grade_1ghz_units.png
          :width: 480
     - .. image:: grade_1ghz_routed.png
          :width: 480

The unit picture of r33 (``make picture-units GRADE=1ghz``) colours the cells by unit, names the
SRAMs, shades the reserved M7 stripes and frames the 51 spare clusters. The placement follows that
of release 1.3 in the same floorplan. The routed picture (``flow/picture.tcl`` with
``PICTURE_FILE``) shows the signal wires.

What was not checked
====================

* The run at exactly 1.000 ns of ``pcie_reset`` is a listed miss, as described above. At 1.000 ns
  the bench holds the two clocks at one phase, so the crossings are exercised at the grade's period
  at that phase only.
* The SRAM views are typical only, as in the 900 MHz grade. Their power at 1 GHz is the targets'
  scaled figure (3.4 and 5.6 mW a macro), not a characterisation.
* DRC ran on the sample of 74 of 368 windows that sign-off draws. The deck did not run on the rest.
* No leakage recovery (Vt swaps back to RVT where slack allows) was tried.
