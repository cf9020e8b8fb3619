==========================
First whole sign-off run
==========================

The first whole run of the sign-off command read the routed block at 11 queues built from commit
cd07acc (``make layout handoff``, then ``signoff run signoff/vblk_xlat.toml``). It took 16 minutes
on 15 cores. Fourteen checks passed, among them ``drc``, ``lvs``, ``routing``, ``placement``,
``grid``, ``macros``, ``clocks``, ``sdc``, ``constrained`` and ``exceptions``:

::

    PASS  drc          3 of 3 items passed, 511 s
            note: 35716 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  routing      6 of 6 items passed, 517 s
    PASS  clocks       16 of 16 items passed, 962 s
    PASS  sdc          23 of 23 items passed, 962 s
    SIGNOFF FAIL vblk_xlat (not signed off): 14 passed; failed: bench, coverage, mutants, gatesim,
    equiv, rtl, structure, crossings, power, ir, parasitics, slack, electrical, goals, record

Most failures had one cause. The scan-enable tree named its buffers and their output nets alike
(``scan_enable_0_0``), and the netlist reader stops on a cell and a net of one name:

::

    ERROR rtl   error run: yosys exited with 1: final.v:169140: ERROR: Cannot add cell
                `\scan_enable_0_0' because a signal with the same name was already created

That stopped ``rtl``, ``structure``, ``crossings``, ``equiv``, the final gate-level simulation,
``power`` and ``ir``, and left the 249 nets of the tree without parasitics. The tree's nets now
end in ``_net``.

The other failures:

* ``bench``, ``coverage``, ``mutants``: the cases were still generated for 16 queues, so queue 11
  was refused as malformed, and the pcie reset run did not yet accept a completion dropped in the
  crossing. Both were fixed in the bench (commit d3d9c2a).
* ``slack``: shift-mode hold from ``scan_in`` to the first flop of each chain missed by up to
  67 ps at SS, because the flow repaired hold only with ``scan_en`` held at 0. Functional hold at
  FF missed by 0.7 ps at ``prp_arlen[4]``. Setup met with 84 ps to spare.
* ``electrical``: the 16 ``scan_in`` ports reached their first flop without a buffer.
* ``goals``: the IR-drop goal had no figure, because ``ir`` did not run.
* ``record``: no row of figures has been recorded yet.

=====================  ===========  ============
Figure                 This run     Limit
=====================  ===========  ============
setup slack            +84 ps       0
hold slack             -67 ps       0
cycles per request     3.405        4.0
used-ring latency      7            8
synthesized cells      39,059       100,000
die area               33,179 um2
=====================  ===========  ============
