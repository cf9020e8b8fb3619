==========================================
Whole sign-off at RTL freeze (22 queues)
==========================================

The second whole run of the sign-off command read the routed block built from commit d452176
(``make layout handoff``, then ``signoff run signoff/vblk_xlat.toml --record``). It took 18
minutes. Twenty-five checks passed, among them every timing check in both modes at SS, TT and FF,
``drc``, ``lvs``, ``routing``, ``power``, ``ir``, ``equiv``, ``rtl``, ``crossings``, ``bench``,
``coverage`` and ``mutants``:

::

    PASS  slack        36 of 36 items passed, 333 s
    PASS  ir           2 of 2 items passed, 668 s
            note: static, with ideal supplies: VDD over its 10 pin shapes on M9; VSS over its 10 pin shapes on M9
    FAIL  gatesim      21 of 24 items passed, 300 s
            fail final/test=axi: fails from seed1, seed2, seed3, ones: BENCH FAIL: [9427030] punt message
            00000000000000000202000f03010201 not expected
    FAIL  goals        2 of 3 items passed, 0 s
            fail ir_drop_pct: 1.503 (at most 1.5)
    SIGNOFF FAIL vblk_xlat (not signed off): 25 passed; failed: gatesim, structure, goals

Three items stay open:

* ``structure`` listed 107 unread inputs: dwords 0 and 1 of a completion entry and bits 63:21 of a
  list read address, which the port contract leaves unused. They are now listed under
  ``[[allow]]``, and a run of that check alone passed (7 of 7 items).
* ``gatesim`` failed three runs on the routed netlist, while the synthesized netlist passed all
  twelve and ``equiv`` proved the two equal. Register and port traces of both netlists from the
  same start agreed until ``desc_tvalid`` rose in a time step set by a pcie-side event of the
  bench, not on a falling core edge. The simulator then left the gate behind that port stale in
  the routed netlist only, and the beat was taken a cycle late. The bench's driver now waits for a
  falling edge after a pause, and a run of ``gatesim`` alone on the same layout passed all 24
  items.
* ``goals``: the drop of 1.503% passes the specification's 3%, but not the project's goal of 1.5%
  for the block's share. The SRAMs draw 45 of the 52 mW.

==============================  ================  =====================================
Figure                          This run          Limit or goal
==============================  ================  =====================================
setup slack, func SS            +74.9 ps          0
setup slack, shift SS           +550.4 ps         0
hold slack, func and shift FF   +0.14 ps          0
clock skew                      38.5 ps
port skew                       22.4 ps           5% of the period or 30 ps
cycles per request              3.405             4.0
used-ring latency               7 cycles          8
routed instances                50,010            about 50,000
synthesized cells               41,698            100,000 (ceiling)
die                             227.8 x 152.0 um  3:2
utilization, final              54.9%
static IR drop                  1.503% (10.5 mV)  3% (the block's goal 1.5%)
power, workload at TT           52.0 mW
router violations, DRC          0, 0
==============================  ================  =====================================

Hold at FF is only 0.14 ps, on an internal scan path, so a small change to the layout can move
it below zero.

The project's own checks ran on the same build (``make own-checks``) and all passed. The Vt census
of the final netlist and GDS, as handed over:

::

    netlist build/handoff/vblk_xlat.v
      Vt          logic   physical      share
      RVT         47391          0      94.8%
      LVT          2619          0       5.2%
      SLVT            0          0       0.0%
      macro           7
    GDS build/handoff/vblk_xlat.gds
      SLVT implant shapes on 97/0: 0
    vt census: PASS

    M7: 11 full-height blockages, 1187 of 3560 vertical tracks reserved (33.3%)
    M7: 3989 signal shapes, 0 on reserved tracks
    start: utilization 51.94% (limit 52.0 +- 0.5)
    start: die 227.826 x 152.010 um, width over height 1.4988
    SCAN PASS 16 chains, 1587 cycles at 10.0 ns
    RESET X PASS no control output unknown after reset

The hand-off views were written by ``make handoff`` but not read back by any check of their own.
