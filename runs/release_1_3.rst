=================================
Release 1.3 (commit 0c239ff, r32)
=================================

Release 1.3 is commit 0c239ff: the status map change of ``runs/eco_1_3.rst``, made as a metal-only
ECO with the spare cells of the rebuilt release 1.2 base. It was cloned into an empty folder beside
the project's own, with ``build`` linked to an empty folder, and the run was ``make signoff SIGNOFF_FLAGS=--release``,
with its log kept outside the build folder. That one command synthesized the 1.2 RTL (``rtl/``
with the 1.3 patch taken out), rebuilt the 1.2 base, held it to release 1.2's sum, ran the ECO
stage on it, synthesized ``rtl/``, wrote both GDS and the hand-off views, ran the whole sign-off
with the release bars and then the own checks and the hand-off checks. It took 30 min 21 s of wall
time (07:46 to 08:17 UTC on 21 December 2026) and ended with exit 0:

::

    start-check: build/flow/9_final.def is release 1.2's layout (SHA-256 216dc67805f9d03ec20e78094823114c5c5310d7769bdd6d0a3aaf0229ecc5b7)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 6 s
    PASS  equiv        6 of 6 items passed, 235 s
    PASS  rtl          6 of 6 items passed, 325 s
    PASS  frozen       15 of 15 items passed, 338 s
    PASS  slack        36 of 36 items passed, 364 s
    PASS  drc          3 of 3 items passed, 815 s
    PASS  ir           2 of 2 items passed, 838 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vblk_xlat: 31 passed; not applicable: antenna, levels, faults
    SPARE CHECK PASS
    MASK LIST PASS: 8 layers changed: M2 V1 V2 M3 V3 M4 V4 M5
    own checks: all passed
    hand-off checks: all passed

The rebuilt base is byte-identical to release 1.2's (``216dc678...``), though every stage ran from
an empty folder. ``frozen`` held the final layout to it with ``base_layers``, ``pins``,
``pin_order``, ``outline``, ``clock_tree`` and the layers V5 to M9 and Pad: 0 cells added, removed,
resized or moved, and 44 nets rerouted. ``equiv`` and ``rtl`` proved the final netlist equal to the
synthesis of ``rtl/`` and to the RTL. The final DEF (``9f7008ca...``) and GDS (``ba07a735...``) are
byte-identical to those of r31, and every figure of the report equals r31's but the simulator's
run time. The LEF and pin order are those of releases 1.0 to 1.2 (``d0efe46b...`` and
``19b1f0e7...``), and the committed views equal the rebuilt ones. The manifest names release 1.3,
commit 0c239ff on a clean working tree and this run. Nothing was open: the pending lists are empty
and the run's report lists no item that is not run.

Figures
=======

=============================  =====================  =====================  ========================
Figure                         Release 1.2 (r30)      Release 1.3 (r32)      Bar
=============================  =====================  =====================  ========================
setup, func SS / TT / FF       +111.0 / +366.9 /      +111.0 / +367.3 /      0
                               +429.6 ps              +430.4 ps
setup, shift SS / TT / FF      +571.4 / +739.0 /      +571.4 / +739.0 /      0
                               +829.2 ps              +829.2 ps
hold, SS / TT / FF (both       +35.7 / +20.0 /        +35.7 / +20.0 /        6 ps (the block's goal)
modes)                         +8.6 ps                +8.6 ps
static drop                    1.065% (7.455 mV)      1.065% (7.455 mV)      1.5% (the block's goal)
die area                       34,631.8 um2           34,631.8 um2           34,632 um2 (goal)
functional instances           49,146                 49,146                 about 50,000
spares used and left           none, 918              22, 896                by the plan
cells added, removed,          not applicable         0, 0, 0, 0             0 (metal-only)
resized, moved
masks changed                  all (a new base)       M2 to M5, V1 to V4     metal and via only
power, workload at TT          52.33 mW               52.33 mW               estimate
cycles per request             3.405                  3.405                  4
used-ring latency              7 cycles               7 cycles               8 cycles
DRC beyond a stock block       0                      0                      0
stock DRC markers              40,544 (74 windows)    40,544 (74 windows)    not judged
coverage, lines / branches     99.8% / 99.8%          99.8% / 99.8%          90%
mutants caught                 28 of 30, 19 of 20     28 of 30, 19 of 20     85% and 70%
=============================  =====================  =====================  ========================

What changed since release 1.2
==============================

* The RTL has one more branch in the status map, kept also as ``eco/status_map_1_3.patch``.
* ``make layout`` builds the 1.2 base from the copy without that patch, holds it with the start
  check and runs the ECO stage. The stage only reconnects pins and routes the changed nets with
  every other net held.
* The own checks gained the start check (of release 1.2) and the mask list, and the spare check
  takes the list of used spares. The hand-off gained the mask list.
* The GDS is written without time stamps.

Releases 1.0, 1.1 and 1.2 stay buildable from their commits, 1c402f9, d469a3b and d0f952b, and
their records are unchanged.

What was not checked
====================

* The SRAMs have typical-only views and no layout, so their pin timing, power and drop are
  estimates, and DRC and LVS took them as black boxes.
* The DRC deck ran on 74 of the die's 368 windows, which hold 17 of the 44 rerouted nets. The
  others rely on the router's check.
* The drop takes the M9 pins as ideal sources.
