===========================
Sign-off pass (r18)
===========================

``make signoff`` on commit e011662 rebuilt nothing (every stage's inputs were unchanged since the
layout of commit acc7b21), ran the whole sign-off and then the project's own checks. It took 22
minutes:

::

    PASS  slack        36 of 36 items passed, 290 s
    PASS  gatesim      24 of 24 items passed, 335 s
    PASS  lvs          7 of 7 items passed, 361 s
    PASS  drc          3 of 3 items passed, 724 s
    PASS  ir           2 of 2 items passed, 766 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vblk_xlat: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: all passed

The checks that do not apply: nothing is frozen for an ECO, the kit has no antenna rules, no
committed view is compared with a rebuilt one, the block contains no hardened block, and no fault
of the project's own is planted through the sign-off command (the own checks plant theirs with
``make own-checks-faults``, and all nine are refused).

Own checks on the same build:

::

    SCAN PASS 16 chains, 1587 cycles at 10.0 ns
    RESET X PASS no control output unknown after reset
      RVT         47451          0      94.4%
      LVT          2818          0       5.6%
      SLVT            0          0       0.0%
      SLVT implant shapes on 97/0: 0
    start: utilization 51.94% (limit 52.0 +- 0.5)
    start: die 227.826 x 152.010 um, width over height 1.4988
    M7: 1187 of 3560 vertical tracks reserved (33.3%), 4084 signal shapes, 0 on reserved tracks
    core_clk: insertion delay 282.2 to 344.0 ps, skew 61.8 ps (SS); 163.4 to 193.7 ps, 30.3 ps (FF)
    pcie_clk: insertion delay 219.3 to 224.6 ps, skew 5.3 ps (SS); 125.0 to 129.5 ps, 4.5 ps (FF)

What this run leaves unchecked: the SRAMs have a typical timing view only, so the timing, power and
drop figures that rest on them are estimates; the drop is static, with ideal sources at the M9
pins; the DRC deck ran on a fifth of the die's windows; the hand-off views (LEF, Liberty) are
written but not read back by any check; hold at the fast corner has 1.95 ps of margin.
