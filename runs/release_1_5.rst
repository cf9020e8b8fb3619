=================================
Release 1.5 (commit 6b9cb43, r43)
=================================

Release 1.5 is commit 6b9cb43. It offers the block in three configurations of the same RTL: the
900 MHz grade, which is release 1.3 unchanged, the 1 GHz grade of release 1.4, and the compact
derivative of ``runs/compact.rst``. The commit was cloned into an empty folder beside the project's
own, with ``build`` linked to an empty folder, and the run was ``make signoff
SIGNOFF_FLAGS=--release``, with its log kept outside the build folder. That one command built and
signed off each configuration in turn, from synthesis to its own checks and hand-off checks: the
900 MHz grade with its 1.2 base, start check and 1.3 ECO stage, then the 1 GHz grade, then the
compact derivative. It took 112 min 56 s of wall time (13:56 to 15:49 UTC on 21 December 2026), with
a CI run of the same commit beside it for the first 22 minutes, and ended with exit 0:

::

    start-check: build/flow/9_final.def is release 1.2's layout (SHA-256 216dc67805f9d03ec20e78094823114c5c5310d7769bdd6d0a3aaf0229ecc5b7)
    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      5 of 5 items passed, 6 s
    PASS  equiv        6 of 6 items passed, 305 s
    PASS  frozen       15 of 15 items passed, 432 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vblk_xlat: 31 passed; not applicable: antenna, levels, faults
    MASK LIST PASS: 8 layers changed: M2 V1 V2 M3 V3 M4 V4 M5
    own checks: all passed
    hand-off checks: all passed
    PASS  lock         3 of 3 items passed, 3 s
    PASS  rebuilt      5 of 5 items passed, 6 s
    PASS  equiv        6 of 6 items passed, 212 s
    PASS  rtl          6 of 6 items passed, 283 s
    SIGNOFF PASS vblk_xlat_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
    own checks: all passed
    pin compatibility: PASS
    hand-off checks: all passed
    PASS  lock         3 of 3 items passed, 4 s
    PASS  rebuilt      5 of 5 items passed, 6 s
    PASS  equiv        6 of 6 items passed, 235 s
    PASS  rtl          6 of 6 items passed, 302 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vblk_xlat_compact: 30 passed; not applicable: frozen, antenna, levels, faults
    SPARE CHECK PASS
    own checks: all passed
    pin order compatibility: PASS
    hand-off checks: all passed
    sign-off: every configuration done

The 900 MHz grade is release 1.3 byte for byte: the rebuilt base (``216dc678...``), the final DEF
(``9f7008ca...``) and GDS (``ba07a735...``), and its LEF (``d0efe46b...``) and pin order
(``19b1f0e7...``). The 1 GHz grade's final DEF (``cab6a68d...``) and GDS (``83f5c929...``) are
those of release 1.4, and its LEF is byte-identical to the 900 MHz LEF. The compact derivative's
final DEF (``3d7e316d...``), GDS (``15cb0a9b...``) and LEF (``24783599...``) equal those of r42, the
run recorded in ``runs/compact.rst``. The lock check compared each configuration's limits file with
its locked copy and found it equal, ``equiv`` and ``rtl`` proved each final netlist equal to its
synthesis and to the RTL, and ``rebuilt`` held the committed views of each equal to the rebuilt
ones. Each manifest names release 1.5, commit 6b9cb43 on a clean working tree and its run. Nothing
was open: the pending lists are empty and no report lists an item that was not run.

Before the release run, ``make own-checks-faults`` and ``make handoff-check-faults`` ran for the
compact derivative in the project's own build folder on r42, whose layout the release run rebuilt
byte for byte. Every planted fault was refused: 17 own-check faults and 8 hand-off faults, among
them the new pin order check, which refused a pin order with two east pins of one layer swapped.
The faults of the two grades were refused in release 1.4's record, and their checks and layouts
are unchanged.

Figures
=======

=============================  ====================  ====================  ====================  ====================
Figure                         900 MHz grade         1 GHz grade           Compact derivative    Bar
=============================  ====================  ====================  ====================  ====================
core_clk period                1.111 ns              1.000 ns              1.111 ns              by configuration
setup, func SS / TT / FF       +111.0 / +367.3 /     +93.1 / +288.8 /      +100.8 / +367.9 /     0
                               +430.4 ps             +339.2 ps             +430.5 ps
setup, shift SS / TT / FF      +571.4 / +739.0 /     +490.3 / +641.5 /     +576.9 / +740.1 /     0
                               +829.2 ps             +723.8 ps             +826.1 ps
hold, SS / TT / FF (both       +35.7 / +20.0 /       +36.9 / +20.7 /       +38.1 / +22.6 /       6 ps (the block's
modes)                         +8.6 ps               +8.8 ps               +9.7 ps               goal)
static drop                    1.065%                1.193%                1.076%                1.5% (goal)
die area                       34,631.8 um2          34,631.8 um2          26,144.3 um2          34,632 um2, and
                                                                                                 26,200 um2 for the
                                                                                                 derivative (goals)
cell area, placed cells        10,549.2 um2, 50,166  10,662.0 um2, 51,680  10,557.8 um2, 50,093  about 50,000
power, workload at TT          52.33 mW              58.20 mW              52.54 mW              estimate
leakage at TT                  0.920 mW              0.924 mW              0.920 mW              none
cycles per request             3.405                 3.325                 3.405                 4
used-ring latency              7 cycles              7 cycles              7 cycles              8 cycles
DRC beyond a stock block       0                     0                     0                     0
stock DRC markers              40,544 (74 of 368     40,440 (74 of 368     38,519 (56 of 280     not judged
                               windows)              windows)              windows)
coverage, lines and branches   99.8%                 99.8%                 99.8%                 90%
mutants caught                 28 of 30, 19 of 20    28 of 30, 19 of 20    28 of 30, 19 of 20    85% and 70%
=============================  ====================  ====================  ====================  ====================

What changed since release 1.4
==============================

* ``GRADE=compact`` builds the compact derivative in folders ending ``_compact``, with the 900 MHz
  constraints, its own sign-off file and its views under ``views/compact``. ``make signoff``
  signs off the three configurations.
* ``flow/outlines.tcl`` holds the settings in which the compact layout differs from the full one,
  chosen by ``FLOORPLAN``, whose value joins the input sums of every layout stage.
* The outline check counts the spare cells for the derivative's 70%, the floorplan check reads its
  limits from the outline settings, and a hand-off check holds the derivative's pin order to the
  900 MHz grade's.
* ``make congestion-map`` and ``make wire-lengths`` give the records' routing figures.
* The record of the clock trees gives the core_clk breakdown of both grades, and the derivative's
  tree uses what it found.

Releases 1.0 to 1.4 stay buildable from their commits, 1c402f9, d469a3b, d0f952b, 0c239ff and
099cd64. The 900 MHz grade of this commit builds release 1.3, and its 1 GHz grade release 1.4's.

What was not checked
====================

* The 1 GHz grade's sign-off runs ``pcie_reset`` at a core period of 0.998 ns, and the run at
  exactly 1.000 ns stays a listed miss that ``make bench-ratio`` keeps.
* The SRAMs have typical-only views and no layout, so their pin timing, power and drop are
  estimates in every configuration, and DRC and LVS took them as black boxes.
* The DRC deck ran on a sample of the windows of each die (74 of 368 and 56 of 280).
* The drop takes the M9 pins as ideal sources.
* The own-check and hand-off faults were not run again in the release build folder.
