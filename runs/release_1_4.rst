=================================
Release 1.4 (commit 099cd64, r35)
=================================

Release 1.4 is commit 099cd64. It offers the block in two grades of the same RTL: the 900 MHz grade,
which is release 1.3 unchanged, and the 1 GHz grade of ``runs/grade_1ghz.rst``. The commit was
cloned into an empty folder beside the project's own, with ``build`` linked to an empty folder, and
the run was ``make signoff SIGNOFF_FLAGS=--release``, with its log kept outside the build folder.
That one command built and signed off each grade in turn: for the 900 MHz grade the 1.2 base, its
start check, the ECO stage of 1.3, both GDS, the hand-off views, the whole sign-off with the release
bars, the own checks and the hand-off checks; then the same for the 1 GHz grade from the synthesis of
``rtl/`` at 1.000 ns to its own checks and hand-off checks. It took 64 min 37 s of wall time (09:55
to 11:00 UTC on 21 December 2026) and ended with exit 0:

::

    start-check: build/flow/9_final.def is release 1.2's layout (SHA-256 216dc67805f9d03ec20e78094823114c5c5310d7769bdd6d0a3aaf0229ecc5b7)
    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      5 of 5 items passed, 5 s
    PASS  equiv        6 of 6 items passed, 231 s
    PASS  slack        36 of 36 items passed, 310 s
    PASS  frozen       15 of 15 items passed, 324 s
    PASS  rtl          6 of 6 items passed, 334 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vblk_xlat: 31 passed; not applicable: antenna, levels, faults
    MASK LIST PASS: 8 layers changed: M2 V1 V2 M3 V3 M4 V4 M5
    own checks: all passed
    hand-off checks: all passed
    PASS  lock         3 of 3 items passed, 3 s
    PASS  rebuilt      5 of 5 items passed, 4 s
    PASS  equiv        6 of 6 items passed, 163 s
    PASS  rtl          6 of 6 items passed, 239 s
    PASS  slack        36 of 36 items passed, 322 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vblk_xlat_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
    SPARE CHECK PASS
    own checks: all passed
    pin compatibility: PASS
    hand-off checks: all passed
    sign-off: both grades done

The 900 MHz grade is release 1.3 byte for byte: the rebuilt base (``216dc678...``), the final DEF
(``9f7008ca...``) and GDS (``ba07a735...``), and its LEF, pin order and timing models, which the
``rebuilt`` check held equal to the committed views. Every figure of its report equals r32's but
the simulator's run time. The 1 GHz grade's final DEF (``cab6a68d...``) and GDS (``83f5c929...``)
are byte-identical to those of r33, though every stage ran from an empty folder. Its LEF is
byte-identical to the 900 MHz grade's (``d0efe46b...``), and so is its pin order (``19b1f0e7...``).
The lock check compared the grade's limits file with its locked copy and found it equal, and ``equiv`` and ``rtl`` proved
the grade's final netlist equal to its synthesis and to the RTL. Each manifest names release 1.4,
commit 099cd64 on a clean working tree and its grade's run. Nothing was open: the pending lists are
empty and neither report lists an item that is not run.

After the release run, ``make own-checks-faults`` and ``make handoff-check-faults`` ran for each
grade in the project's own build folder, on the same layouts. Every planted fault was refused: 21
own-check faults and 7 hand-off faults of the 900 MHz grade, and 17 own-check faults and 8 hand-off
faults of the 1 GHz grade, whose new pin compatibility check refused an abstract with one pin moved.

Figures
=======

=============================  ========================  ========================  ======================
Figure                         900 MHz grade             1 GHz grade               Bar
=============================  ========================  ========================  ======================
core_clk period                1.111 ns                  1.000 ns                  by grade
setup, func SS / TT / FF       +111.0 / +367.3 /         +93.1 / +288.8 /          0
                               +430.4 ps                 +339.2 ps
setup, shift SS / TT / FF      +571.4 / +739.0 /         +490.3 / +641.5 /         0
                               +829.2 ps                 +723.8 ps
hold, SS / TT / FF (both       +35.7 / +20.0 / +8.6 ps   +36.9 / +20.7 / +8.8 ps   6 ps (the block's
modes)                                                                             goal)
static drop                    1.065%                    1.193%                    1.5% (goal)
die area                       34,631.8 um2              34,631.8 um2              34,632 um2 (goal)
cell area, placed cells        10,549.2 um2, 50,166      10,662.0 um2, 51,680      about 50,000
power, workload at TT          52.33 mW                  58.20 mW                  estimate
leakage at TT                  0.920 mW                  0.924 mW                  none
cycles per request             3.405                     3.325                     4
used-ring latency              7 cycles                  7 cycles                  8 cycles
DRC beyond a stock block       0                         0                         0
stock DRC markers              40,544 (74 windows)       40,440 (74 windows)       not judged
coverage, lines / branches     99.8% / 99.8%             99.8% / 99.8%             90%
mutants caught                 28 of 30, 19 of 20        28 of 30, 19 of 20        85% and 70%
=============================  ========================  ========================  ======================

What changed since release 1.3
==============================

* The constraints take the core period and setup uncertainty as variables with the 900 MHz values
  as defaults. The 1 GHz grade's files set 1000 ps and 30 ps and read them.
* ``make signoff`` signs off both grades, each in its folders, with its sign-off file, views and
  checks. ``GRADE=1ghz`` selects the grade for any target.
* The grade's hand-off check compares its abstract and pin order with the 900 MHz views.
* The ECO stage can keep the clocks' non-default spacing (``ECO_CLOCK_SPACING=rule``) for a new
  change, and release 1.3's wires were measured against it (``runs/eco_1_3.rst``).
* ``make clock-delay``, ``make worst-paths``, ``make vt-area``, ``make leakage`` and ``make
  bench-ratio`` give the figures of the records.

Releases 1.0 to 1.3 stay buildable from their commits, 1c402f9, d469a3b, d0f952b and 0c239ff, and
the 900 MHz grade of this commit builds release 1.3.

What was not checked
====================

* The 1 GHz grade's sign-off runs ``pcie_reset`` at a core period of 0.998 ns. At exactly 1.000 ns
  the run ends at the bench's watchdog, a listed miss that ``make bench-ratio`` keeps.
* The SRAMs have typical-only views and no layout, so their pin timing, power and drop are
  estimates in both grades, and DRC and LVS took them as black boxes.
* The DRC deck ran on 74 of the die's 368 windows in each grade, and 67 tiles were sampled in
  both.
* The drop takes the M9 pins as ideal sources.
