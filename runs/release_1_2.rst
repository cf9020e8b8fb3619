=================================
Release 1.2 (commit d0f952b, r30)
=================================

Release 1.2 is commit d0f952b: a new base layout of the release 1.1 RTL with 51 clusters of spare
cells for metal-only changes (``runs/spares_1_2.rst``). It was cloned into an empty folder beside
the project's own, with ``build`` linked to an empty folder, and the run was ``make signoff SIGNOFF_FLAGS=--release``,
with its log kept outside the build folder. That one command synthesized ``rtl/``, built the
layout with its spares, wrote the GDS and the hand-off views, ran the whole sign-off with the
release bars and then the own checks and the hand-off checks. It took 31 min 32 s of wall time
(05:11 to 05:43 UTC on 21 December 2026) and ended with exit 0:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  equiv        6 of 6 items passed, 206 s
    PASS  rtl          6 of 6 items passed, 266 s
    PASS  slack        36 of 36 items passed, 411 s
    PASS  drc          3 of 3 items passed, 730 s
    PASS  ir           2 of 2 items passed, 801 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vblk_xlat: 30 passed; not applicable: frozen, antenna, levels, faults
    SPARE CHECK PASS
    own checks: all passed
    hand-off checks: all passed

The final DEF has the SHA-256 of the working tree's r28 (``216dc678...``), and every figure of the
report equals r28's but the simulator's run time. The LEF and pin order are those of releases 1.0
and 1.1 (``d0efe46b...`` and ``19b1f0e7...``), and the committed views equal the rebuilt ones
(``rebuilt``). ``equiv`` and ``rtl`` proved the final netlist, spares included, equal to the
synthesis of the RTL and to the RTL itself. The manifest names release 1.2, commit d0f952b on a
clean working tree and this run. Nothing was open: the pending lists are empty and the run's
report lists no item that is not run.

A first clean run (r29) was made from a clone in another folder, where ``lock`` found no lock file
to compare and was not applicable. It passed otherwise with the same DEF, but it does not count as
the release run, and r30 was made from a clone beside the project.

CI (``.ci/run``, which runs ``make ci``) passed on a clean clone of d0f952b with an empty HOME in
7 min 15 s.

Figures
=======

=============================  =====================  =====================  ========================
Figure                         Release 1.1 (r26)      Release 1.2 (r30)      Bar
=============================  =====================  =====================  ========================
setup, func SS / TT / FF       +97.9 / +372.8 /       +111.0 / +366.9 /      0
                               +433.8 ps              +429.6 ps
setup, shift SS / TT / FF      +556.4 / +727.6 /      +571.4 / +739.0 /      0
                               +820.4 ps              +829.2 ps
hold, SS / TT / FF (both       +26.2 / +22.4 /        +35.7 / +20.0 /        6 ps (the block's goal)
modes)                         +9.6 ps                +8.6 ps
static drop                    1.065% (7.454 mV)      1.065% (7.455 mV)      1.5% (the block's goal)
die area                       34,631.8 um2           34,631.8 um2           34,632 um2 (goal)
functional instances           49,488                 49,146                 about 50,000
spares and spare ties          none                   918 and 102            1 to 2% of the above
farthest cell from a cluster   none                   25.2 um                30 um (the plan)
power, workload at TT          51.99 mW               52.33 mW               estimate
cycles per request             3.405                  3.405                  4
used-ring latency              7 cycles               7 cycles               8 cycles
DRC beyond a stock block       0                      0                      0
stock DRC markers              40,471 (74 windows)    40,544 (74 windows)    not judged
coverage, lines / branches     99.8% / 99.8%          99.8% / 99.8%          90%
mutants caught                 28 of 30, 19 of 20     28 of 30, 19 of 20     85% and 70%
=============================  =====================  =====================  ========================

What changed since release 1.1
==============================

* The layout is new, built from the synthesis of ``rtl/``, with a spare stage after global
  placement, and ``make layout`` no longer rebuilds release 1.0.
* Stitching builds the whole ``scan_en`` tree itself. In releases 1.0 and 1.1 the placer's own
  buffers and inverters stayed below the first inverter of each branch.
* Every timing view carries a 4 ps setup guard band.
* The own checks gained the spare check and lost the start check of release 1.0.

Releases 1.0 and 1.1 stay buildable from their commits, 1c402f9 and d469a3b, and their records are
unchanged.

What was not checked
====================

* No metal-only change has been made with the spares. The ECO stage ran on the 1.2 base only
  without a script.
* The SRAMs have typical-only views and no layout, so their pin timing, power and drop are
  estimates, and DRC and LVS took them as black boxes.
* The DRC deck ran on 74 of the die's 368 windows, which hold 12 of the 51 spare clusters.
* The drop takes the M9 pins as ideal sources.
