=================================
Release 1.1 (commit d469a3b, r26)
=================================

Release 1.1 is commit d469a3b: release 1.0 with the status map ECO of ``runs/eco_1_1.rst``. It
was cloned into an empty folder, with ``build`` linked to an empty folder, and the run was
``make signoff SIGNOFF_FLAGS=--release``, with its log kept outside the build folder. That one
command synthesized the 1.0 copy of the RTL and ``rtl/``, rebuilt the routed 1.0 layout, ran the
ECO stage, wrote the GDS and the hand-off views, ran the whole sign-off with the release bars and
then the own checks and the hand-off checks. It took 29 min 29 s of wall time (02:18 to 02:47 UTC
on 21 December 2026) and ended with exit 0:

::

    PASS  equiv        6 of 6 items passed, 131 s
    PASS  frozen       6 of 6 items passed, 198 s
            note: placement: frozen.except allows 6 changes
    PASS  slack        36 of 36 items passed, 197 s
    PASS  rtl          6 of 6 items passed, 221 s
    PASS  drc          3 of 3 items passed, 631 s
    PASS  ir           2 of 2 items passed, 657 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vblk_xlat: 31 passed; not applicable: antenna, levels, faults
    start-check: build/flow/9_final.def is release 1.0's layout (SHA-256 56c28f681d140010da8148e6f99c91b807f3f4144721085f483c3eb65dc0f7ec)
    own checks: all passed
    hand-off checks: all passed

The clean build rebuilt the routed 1.0 database with the SHA-256 of release 1.0, and its ECO
layout has the same SHA-256 as the one built in the working tree (r25, ``61885ed4...``). The
``frozen``, ``equiv`` and ``rtl`` checks ran and passed: 8 cells added, 6 removed (the ones
``frozen.except`` names), none resized or moved, 34 nets rerouted, and the ECO netlist proved equal
to the synthesis of the 1.1 RTL and to the RTL itself. The committed views equal the rebuilt ones
(``rebuilt``), the figures equal those of ``runs/signoff.csv`` (``record``), and the manifest
names release 1.1, commit d469a3b on a clean working tree and this run. Nothing was open: the
pending lists are empty and the run's report lists no item that is not run.

Figures
=======

=============================  =====================  =====================  ========================
Figure                         Release 1.0            Release 1.1            Bar
=============================  =====================  =====================  ========================
setup, func SS / TT / FF       +97.9 / +372.8 /       +97.9 / +372.8 /       0
                               +433.7 ps              +433.8 ps
setup, shift SS / TT / FF      +556.4 / +727.6 /      +556.4 / +727.6 /      0
                               +820.4 ps              +820.4 ps
hold, SS / TT / FF (both       +26.2 / +22.4 /        +26.2 / +22.4 /        6 ps (the block's goal)
modes)                         +9.6 ps                +9.6 ps
static drop                    1.065% (7.45 mV)       1.065% (7.45 mV)       1.5% (the block's goal)
die area                       34,631.8 um2           34,631.8 um2           34,632 um2 (goal)
placed instances               49,486                 49,488                 about 50,000
power, workload at TT          51.99 mW               51.99 mW               estimate
cycles per request             3.405                  3.405                  4
used-ring latency              7 cycles               7 cycles               8 cycles
DRC beyond a stock block       0                      0                      0
stock DRC markers              40,463 (74 windows)    40,471 (74 windows)    not judged
coverage, lines / branches     99.8% / 99.8%          99.8% / 99.8%          90%
mutants caught                 28 of 30, 19 of 20     28 of 30, 19 of 20     85% and 70%
=============================  =====================  =====================  ========================

What changed since release 1.0
==============================

* The port note maps SCT 0, SC 0x02 (Invalid Field in Command) to UNSUPP, and the RTL follows in
  one term of the completion unit's status map.
* The reference model, the cases and a short status run follow the new row. The status run fails
  on the 1.0 RTL, as ``make status-run`` shows on every build.
* The layout is the routed 1.0 database with the ECO of ``eco/status_map.tcl``. The timing views
  are renewed, and the LEF and pin order are those of release 1.0.

Release 1.0 stays buildable from its own commit, 1c402f9, and its records are unchanged.

What was not checked
====================

* The SRAMs have typical-only views and no layout, so their pin timing, power and drop are
  estimates, and DRC and LVS took them as black boxes.
* The DRC deck ran on 74 of the die's 368 windows, which hold about half of the ECO's new cells.
