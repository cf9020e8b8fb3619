=================================
Release 1.0 (commit 1c402f9, r23)
=================================

Release 1.0 is commit 1c402f9. It was cloned into an empty folder, with ``build`` linked to an
empty folder, and the run was ``make signoff SIGNOFF_FLAGS=--release``. That one command synthesized the RTL,
ran the layout to GDS, wrote the hand-off views, ran the whole sign-off with the release bars and
then the own checks and the hand-off checks. It took 31 min 17 s of wall time (22:57 to 23:29 UTC
on 20 December 2026) and ended with exit 0:

::

    PASS  rebuilt      5 of 5 items passed, 5 s
    PASS  slack        36 of 36 items passed, 369 s
    PASS  drc          3 of 3 items passed, 664 s
    PASS  ir           2 of 2 items passed, 801 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vblk_xlat: 30 passed; not applicable: frozen, antenna, levels, faults
    own checks: all passed
    hand-off checks: all passed

The layout is r23 of the closing round. Its final DEF has the same SHA-256 as the one built in the
working tree (``56c28f68...``), so the clean build repeated it exactly, and the committed views
equal the rebuilt ones (``rebuilt``). Nothing was open: the pending lists are empty and the run's
report lists no item that is not run.

Figures
=======

=============================  =====================  ==========================================
Figure                         Release run            Bar
=============================  =====================  ==========================================
setup, func SS / TT / FF       +97.9 / +372.8 /       0
                               +433.7 ps
setup, shift SS / TT / FF      +556.4 / +727.6 /      0
                               +820.4 ps
hold, SS / TT / FF (both       +26.2 / +22.4 /        6 ps (the block's goal)
modes)                         +9.6 ps
static drop                    1.065% (7.45 mV)       3% (limit), 1.5% (the block's goal)
die area                       34,631.8 um2           34,632 um2 (goal)
placed instances               49,486                 about 50,000
cell area, utilization         10,441 um2, 54.8%
power, workload at TT          51.99 mW, 45.38 mW     estimate, typical SRAM views
                               in the SRAMs
cycles per request             3.405                  4
used-ring latency              7 cycles               8 cycles
DRC beyond a stock block       0                      0
stock DRC markers              40,463 (74 windows)    not judged
coverage, lines / branches     99.8% / 99.8%
mutants caught                 28 of 30, 19 of 20     85% and 70%
=============================  =====================  ==========================================

Own checks
==========

* Scan shift: 16 chains of 777 to 1,331 flops, 1,587 cycles at 10 ns, no mismatch.
* Four-state reset: no control output unknown after reset, on the RTL and on the netlist.
* Vt census: 46,457 RVT and 3,029 LVT cells, no SLVT cell and no SLVT implant shape in the GDS.
* Outline: die 227.826 x 152.010 um at start and end, starting utilization 51.94%.
* M7 reservation: 1,187 of 3,560 tracks reserved, no signal or supply shape on them.
* Clock tree at SS: core_clk registers 310.9 to 358.8 ps (skew 47.9 ps), the SRAM clocks 81.6 to
  145.7 ps ahead of the register mean, pcie_clk 219.7 to 224.3 ps (4.6 ps).

Hand-off checks
===============

* Abstract: 11 M7 pieces clear of the stripes, every routed M7 shape covered, 1,215 pins equal to
  the DEF and the pin order, ten M9 shapes each for VDD and VSS.
* Timing views: 2,170 figures a corner within 1 ps optimistic and 10 ps pessimistic of the block's
  own timing. The largest pessimism is 6.93 ps at ``cqe_tvalid`` hold, at SS.
* Netlist and SPEF: every loaded net annotated, no SLVT cell.
* Chip SDC: read against the hand-off netlist without a message.

The manifest of the release hand-off names commit 1c402f9 with a clean working tree and the
sign-off report of this run (verdict SIGNOFF PASS).

Not checked in this run
=======================

* The planted faults of the own checks and the hand-off checks are not part of ``make signoff``.
  They ran on the same layout in the working tree (``make own-checks-faults``,
  ``make handoff-check-faults``). Every hand-off fault and nine of the ten own faults were refused
  at the first try. The M7 check's fault failed for the wrong reason: KLayout's DEF reader also
  took the bad abstracts that the hand-off faults had left beside its DEF, and stopped on a
  duplicate macro. After the release, the M7 and abstract checks were changed to read only the
  named LEF files (commit fe88e5e), and then the fault was refused
  for the planted wire, and both checks and their faults gave the same results on this layout.
* The DRC deck ran on 74 of the die's 368 windows.
* The SRAMs have a typical view and no layout: timing at their pins, their power and the drop are
  estimates, and DRC and LVS took them as black boxes.
* The routed database is not read back by a check, only summed in the manifest.
* The protocol models (``make model``) and the mutant proofs are outside ``make signoff``; the
  proofs run in CI.
