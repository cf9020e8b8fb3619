=================================
Release 1.6 (commit 58a0ba0, r54)
=================================

Release 1.6 is commit 58a0ba0. It offers the block in four configurations: the 900 MHz grade,
which is release 1.3 unchanged, the 1 GHz grade of release 1.4, the compact derivative of release
1.5, and the PRP pool derivative of ``runs/prp256.rst``, whose RTL builds the PRP pool on one
256x256 SRAM. The commit was cloned into an empty folder beside the project's own, with ``build``
linked to an empty folder, and the run was ``make signoff SIGNOFF_FLAGS=--release``, with its log
kept outside the build folder. That one command built and signed off each configuration in turn,
from synthesis to its own checks and hand-off checks: the 900 MHz grade with its 1.2 base, start
check and 1.3 ECO stage, then the 1 GHz grade, the compact derivative and the PRP pool derivative.
It took 127 min 8 s of wall time (18:32 to 20:39 UTC on 21 December 2026), with a CI run of the
same commit beside it for its first 25 minutes, and ended with exit 0:

::

    start-check: build/flow/9_final.def is release 1.2's layout (SHA-256 216dc67805f9d03ec20e78094823114c5c5310d7769bdd6d0a3aaf0229ecc5b7)
    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      5 of 5 items passed, 6 s
    PASS  equiv        6 of 6 items passed, 282 s
    PASS  rtl          6 of 6 items passed, 379 s
    PASS  frozen       15 of 15 items passed, 403 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vblk_xlat: 31 passed; not applicable: antenna, levels, faults
    MASK LIST PASS: 8 layers changed: M2 V1 V2 M3 V3 M4 V4 M5
    own checks: all passed
    hand-off checks: all passed
    SIGNOFF PASS vblk_xlat_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
    own checks: all passed
    pin compatibility: PASS
    hand-off checks: all passed
    SIGNOFF PASS vblk_xlat_compact: 30 passed; not applicable: frozen, antenna, levels, faults
    own checks: all passed
    pin order compatibility: PASS
    hand-off checks: all passed
    PASS  lock         3 of 3 items passed, 4 s
    PASS  rebuilt      5 of 5 items passed, 5 s
    PASS  equiv        6 of 6 items passed, 168 s
    PASS  rtl          6 of 6 items passed, 221 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vblk_xlat_prp256: 30 passed; not applicable: frozen, antenna, levels, faults
    SPARE CHECK PASS
    own checks: all passed
    pin compatibility: PASS
    hand-off checks: all passed
    sign-off: every configuration done

The lock, rebuilt, equiv, rtl and record checks of the 1 GHz grade and the compact derivative passed
as in the lines of the PRP pool derivative, and are left out above.

* The 900 MHz grade is release 1.3 byte for byte: the rebuilt base (``216dc678...``), the final DEF
  (``9f7008ca...``) and GDS (``ba07a735...``), its LEF (``d0efe46b...``) and pin order
  (``19b1f0e7...``).
* The 1 GHz grade's final DEF (``cab6a68d...``) and GDS (``83f5c929...``) are those of release 1.4.
* The compact derivative's final DEF (``3d7e316d...``), GDS (``15cb0a9b...``) and LEF
  (``24783599...``) are those of release 1.5.
* The PRP pool derivative's final DEF (``37162f44...``) equals that of r53, the run recorded in
  ``runs/prp256.rst``, and its GDS is ``2426e5ef...``. Its LEF and pin order are byte-identical to
  the 900 MHz grade's (``d0efe46b...`` and ``19b1f0e7...``), and its pin compatibility check
  compared them with the committed 900 MHz views.

The lock check compared each configuration's limits file with its locked copy and found it equal,
``equiv`` and ``rtl`` proved each final netlist equal to its synthesis and to its own RTL, and
``rebuilt`` held the committed views of each equal to the rebuilt ones. Each manifest names release
1.6, commit 58a0ba0 on a clean working tree and its run. Nothing was open: the pending lists are
empty and no report lists an item that was not run.

Before the release run, ``make own-checks-faults`` and ``make handoff-check-faults`` ran for the PRP
pool derivative in the project's own build folder on r53, whose layout the release run rebuilt byte
for byte. Every planted fault was refused: 17 own-check faults and 8 hand-off faults, among them
the pin compatibility check, which refused an abstract with one PIN section changed.
``make pool-order-check`` refused a pool write that repeats a row, in CI. The faults of the other
configurations were refused in their releases' records, and their checks and layouts are unchanged.

Figures
=======

=============================  ===================  ===================  ===================  ===================  ===================
Figure                         900 MHz grade        1 GHz grade          Compact derivative   PRP pool derivative  Bar
=============================  ===================  ===================  ===================  ===================  ===================
core_clk period                1.111 ns             1.000 ns             1.111 ns             1.111 ns             by configuration
SRAM macros                    7                    7                    7                    4                    none
setup, func SS / TT / FF       +111.0 / +367.3 /    +93.1 / +288.8 /     +100.8 / +367.9 /    +118.4 / +365.8 /    0
                               +430.4 ps            +339.2 ps            +430.5 ps            +429.2 ps
setup, shift SS / TT / FF      +571.4 / +739.0 /    +490.3 / +641.5 /    +576.9 / +740.1 /    +522.0 / +712.1 /    0
                               +829.2 ps            +723.8 ps            +826.1 ps            +815.7 ps
hold, SS / TT / FF (both       +35.7 / +20.0 /      +36.9 / +20.7 /      +38.1 / +22.6 /      +27.7 / +17.6 /      6 ps (the block's
modes)                         +8.6 ps              +8.8 ps              +9.7 ps              +9.1 ps              goal)
static drop                    1.065%               1.193%               1.076%               0.888%               1.5% (goal)
die area                       34,631.8 um2         34,631.8 um2         26,144.3 um2         34,631.8 um2         34,632 um2 (26,200
                                                                                                                   for the compact)
cell area, placed cells        10,549.2 um2,        10,662.0 um2,        10,557.8 um2,        10,523.0 um2,        about 50,000
                               50,166               51,680               50,093               50,114
power, workload at TT          52.33 mW             58.20 mW             52.54 mW             44.53 mW             estimate
leakage at TT                  0.920 mW             0.924 mW             0.920 mW             0.534 mW             none
cycles per request             3.405                3.325                3.405                3.405                4
used-ring latency              7 cycles             7 cycles             7 cycles             7 cycles             8 cycles
DRC beyond a stock block       0                    0                    0                    0                    0
stock DRC markers              40,544 (74 of 368    40,440 (74 of 368    38,519 (56 of 280    39,418 (74 of 368    not judged
                               windows)             windows)             windows)             windows)
coverage, lines and branches   99.8%                99.8%                99.8%                99.8%                90%
mutants caught                 28 of 30, 19 of 20   28 of 30, 19 of 20   28 of 30, 19 of 20   28 of 30, 19 of 20   85% and 70%
=============================  ===================  ===================  ===================  ===================  ===================

The power figures of every configuration count the 27 mW that the locked limits give the SRAMs
for the drop. The rest of the SRAMs' share rests on the kit's views, which charge every macro the
same clock energy and leakage whatever its size, so the derivative's lower power and leakage come
from its three macros fewer (``runs/prp256.rst``).

What changed since release 1.5
==============================

* ``GRADE=prp256`` builds the PRP pool derivative in folders ending ``_prp256``, with its own RTL of
  the pool (``rtl/prp256/``, file list ``design_prp256.json``), the 900 MHz constraints, its own
  sign-off file and its views under ``views/prp256``. ``make signoff`` signs off the four
  configurations, and CI runs the derivative's bench, its pool write-order check and its
  placement steps.
* The flow, the checks and the constraints take the SRAM masters from the configuration, and the
  SRAM derate in the constraints applies to every SRAM view that is loaded.
* ``flow/outlines.tcl`` gives the PRP pool's macros, channel and keep-out per outline, and
  ``FLOORPLAN_TRIAL`` changes settings for a floorplan trial in a folder of its own.
* ``make sram-accesses``, ``make macro-paths`` and the windows of ``make congestion-map`` give the
  derivative's record its figures.
* The specification states the pool's port share with its read (50%), and the port notes the
  outcome of a read of a list under construction.

Releases 1.0 to 1.5 stay buildable from their commits, 1c402f9, d469a3b, d0f952b, 0c239ff, 099cd64
and 6b9cb43. The 900 MHz grade of this commit builds release 1.3, its 1 GHz grade release 1.4's and
its compact derivative release 1.5's.

What was not checked
====================

* The 1 GHz grade's sign-off runs ``pcie_reset`` at a core period of 0.998 ns, and the run at
  exactly 1.000 ns stays a listed miss that ``make bench-ratio`` keeps.
* The SRAMs have typical-only views and no layout, so their pin timing, power and drop are
  estimates in every configuration, and DRC and LVS took them as black boxes.
* The DRC deck ran on a sample of the windows of each die (74 of 368, and 56 of 280 for the compact
  derivative).
* The drop takes the M9 pins as ideal sources.
* The own-check and hand-off faults were not run again in the release build folder.
