=================================
Release 1.7 (commit 7a3f2c9, r60)
=================================

Release 1.7 mends the block-alignment check at LBA shift 7 and lays out all four configurations
again from the mended RTL. The runs r55 to r59 were made in the project's own build folder while
the change was landed, and the release run r60 in a clean checkout of commit 7a3f2c9.

The mend
========

At shift 7 the logical block is 65,536 bytes, so only a read or write of exactly that length may be
translated. ``rtl/translator.sv`` built its length mask as ``~(16'hffff << (4'd9 + 4'(shift)))``.
The 4-bit sum wrapped from 16 to 0 at shift 7, the mask came out zero, and every length passed.
``blocks`` was then 0 and the NLB field wrapped to FFFFh, so a 512-byte read became a read of
65,536 blocks into a 512-byte buffer. The sum is now 5 bits wide. The other shift amounts and sums
of ``rtl/`` were read for the same fault: the sector mask, the LBA and block shifts, the burst step
of the read slave, the page and length sums of the ingress and the parser, and the counters of the
crossings all have room for their largest value.

The case ``shift_7`` comes from the reference model, which judged shift 7 correctly. ``make
status-run`` runs it on ``rtl/`` and on a copy with ``tests/cases/shift_7_wrap.patch``, which puts
the 4-bit sum back:

::

    shift_7_rtl: BENCH PASS
    shift_7_rtl_1_6:
    BENCH FAIL: [373370] submission entry matches no request in order: 0000000000000000000000000000ffff00000000000000000000000000000000 ...
    BENCH FAIL: [377370] submission entry matches no request in order: 0000000000000000000000000000ffff00000000000000400000000000000000 ...
    BENCH FAIL: 6 bench and 0 port errors

On the old RTL the first chain (a 512-byte read at sector 0) leaves as a read with dword 12 =
0000FFFFh, as the report of the fault gave it. ``punt``, ``translate`` and ``random`` with seed 1
pass on both RTLs, so no earlier run could see the fault. The bench, coverage and mutant checks of
sign-off gave the same figures as release 1.6 on the mended RTL: 99.8% of lines and branches, and
the survivors 6, 29 and 93 of the same draw, 29 of them proved equal by ``make mutant-proofs``.

New layouts
===========

The 900 MHz grade was until now release 1.3: the 1.2 base with a metal-only change. A metal-only
change of the shift sum would have had to go onto four routed databases, so each configuration
was laid out again from synthesis with its committed settings, and the Makefile now builds the
900 MHz grade like the others, from ``rtl/`` to ``9_final``. The ECO stage, its start check, its
mask list, the clock spacing check of its wires and its picture left the build. Their scripts stay
in the tree and run at release 1.6 (commit 58a0ba0).

Each layout took 4 to 7 minutes at 8 threads. Every global route ended with one or two gcell edges
one track over, and the detailed router left no violation in any of them:

================  ====================  ===========  ============  ============  ==========
Configuration     Global route          Router DRC   Setup, SS     pcie_clk, SS  Final DEF
                  overflow (tracks)                  (router)      (router)
================  ====================  ===========  ============  ============  ==========
900 MHz grade     1                     0            +92.1 ps      +427.2 ps     28ff79eb
1 GHz grade       1                     0            +82.2 ps      +412.1 ps     928aad5d
Compact           1                     0            +90.5 ps      +444.3 ps     c57e8d9c
PRP pool          2                     0            +89.8 ps      +296.9 ps     46ee6bf8
================  ====================  ===========  ============  ============  ==========

The abstracts and pin orders of all four are byte-identical to release 1.6's.

Two faults found on the way
===========================

**Timing view of the 900 MHz grade (r55).** Sign-off passed, and the hand-off Liberty check then
refused the SS view::

    prp_arvalid: earliest input arrival for hold 95.88 ps in the model, 83.10 ps in the block, 12.78 ps pessimistic
    FAIL 1 figures of the SS view differ from the block's timing

The router's timer writes the views, and by default it times the inputs of a gate that carry one
signal as switching together (the cause of the 7 ps gap of the PRP pool derivative's own timing
report in release 1.6). A view written in a scratch folder with the layout hook that reads each
input's table alone gave 0.08 ps at ``prp_arvalid``, and ``flow/timing_view.tcl`` now calls that
hook. The four configurations' views were written again from the same layouts (the figures are
those of the hand-off Liberty check of r60):

================  ============================  ============================
Configuration     Hold, largest off (ps)        Setup, largest pessimistic
================  ============================  ============================
900 MHz grade     0.12 (TT, optimistic)         4.27 (SS)
1 GHz grade       0.14 (SS, optimistic)         4.35 (SS)
Compact           0.12 (SS, optimistic)         4.29 (SS)
PRP pool          0.31 (SS, optimistic)         4.35 (SS)
================  ============================  ============================

The setup figures still carry the 4 ps guard band of the views.

**Slew on the scan_en tree of the 1 GHz grade (r56).** Sign-off failed one check::

    FAIL  electrical   11 of 13 items passed, 663 s
            fail slew/func/SS: 7 pins over; worst scan_enable_1_1/A 0.3273 ns (at most 0.32), scan_enable_1_5/A 0.3271 ns (at most 0.32)

The tree is kept out of repair so that it keeps its shape. Its second level is a ``BUFx8`` that
drives 24 first-level buffers spread over the die, and the router read 323.4 ps at the worst of
them. The route repair stage now sizes up any tree buffer whose loads pass 300 ps at SS on the
extracted routes. A ``BUFx12`` left 314.8 ps once routed again, too close to the limit, so the rule
takes the ``BUFx16f``, which leaves 302.4 ps. In the other three layouts no tree buffer passes
300 ps (287.8 ps in the 900 MHz grade, 292.4 ps in the compact derivative and 213.8 ps in the PRP
pool derivative), and their final DEFs came out byte-identical after the change. r56 was stopped
after the verdict of its electrical check, and r57 is the grade's run with the new buffer.

Sign-off runs
=============

r55, r57, r58 and r59 were ``make signoff-grade SIGNOFF_FLAGS=--record`` in the project's build
folder, one configuration each, with the views of the new writer committed before r57. r55, r57
and r58 gave SIGNOFF PASS with 29 checks passed and frozen, antenna, levels, faults and record not
applicable. Every own check, the spare check and the hand-off checks then passed for r55 and r57;
those of r58 and the verdict of r59 were lost with the build folder before they were read, and r59
left only its figures in ``runs/signoff.csv``. ``make own-checks-faults`` and ``make
handoff-check-faults`` ran on the 900 MHz grade's hand-off of r55, and every planted fault was
refused (17 and 7). The release run r60 ran every check of all four again.

Release run r60
===============

Commit 7a3f2c9 (the record of r55 to r59 in ``runs/signoff.csv``) was cloned into a clean folder
with an empty build folder. ``make GRADE=... layout handoff`` built the four layouts side by side
at 8 threads each, and every final DEF came out equal to its record run's (28ff79eb, 928aad5d,
c57e8d9c and 46ee6bf8), and every view equal to the committed one. The clone was then moved to
another path, which made synthesis run again, since its file list holds the RTL's absolute paths;
the netlist came out the same, so no layout stage ran again. ``make signoff
SIGNOFF_FLAGS=--release`` then ran the four sign-offs one after another, each followed by the own
checks and the hand-off checks:

================  ============================================================  =================
Configuration     Sign-off                                                      Own and hand-off
================  ============================================================  =================
900 MHz grade     SIGNOFF PASS, 30 passed; frozen, antenna, levels, faults N/A  all passed
1 GHz grade       SIGNOFF PASS, 30 passed; the same four N/A                    all passed
Compact           SIGNOFF PASS, 30 passed; the same four N/A                    all passed
PRP pool          SIGNOFF PASS, 30 passed; the same four N/A                    all passed
================  ============================================================  =================

``lock``, ``rebuilt`` and ``record`` passed in each. The run took 2 hours 22 minutes, with a run
of two timing and drop checks of the PRP pool derivative, in a folder of their own, beside it.

Figures
=======

========================  ==========  ==========  ==========  ==========
Figure (r60)              900 MHz     1 GHz       Compact     PRP pool
========================  ==========  ==========  ==========  ==========
Setup, func, SS (ps)      +99.6       +82.4       +97.5       +98.3
pcie_clk setup, SS (ps)   +431.8      +417.8      +445.4      +298.7
Shift and crossings (ps)  +546.8      +459.9      +493.2      +516.0
Hold, FF (ps)             +8.9        +9.8        +9.2        +8.6
IR drop                   1.065%      1.193%      1.076%      0.887%
Power, TT (mW)            52.48       58.14       52.38       44.38
Cell area (um2)           10,618.3    10,612.3    10,558.8    10,567.6
Wire (um)                 587,923     583,079     513,821     569,617
LVT cells                 3,382       5,586       2,968       3,460
========================  ==========  ==========  ==========  ==========

All from the sign-off reports of r60, but the LVT counts, which are from its own Vt census.

What was not run
================

* ``make closing-figures`` and ``make macro-paths`` ran for the 900 MHz grade alone.
* ``make own-checks-faults`` and ``make handoff-check-faults`` ran for the 900 MHz grade alone. The
  checks and their faults are those of release 1.6, which refused every fault in each
  configuration.
* The DRC deck ran on its sample of windows in each configuration, as before.
