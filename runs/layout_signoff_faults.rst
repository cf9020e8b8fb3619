=============================================
Faults from the first whole sign-off (r10)
=============================================

The first whole sign-off on the routed block at 11 queues stopped its netlist reader and failed
four layout checks:

::

    ERROR: Cannot add cell `\scan_enable_0_0' because a signal with the same name was already created
    fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_in[0], scan_in[10], ...
    fail SS: 249 of 52222 loaded nets have no or partial parasitics: scan_enable_0_0, ...
    fail hold/func/FF: -0.000733 ns, prp_arlen[4] to u_prp_read.u_request_crossing.g_entry[5].entry_data[9]$_DFF_P_/D
    fail hold/shift/SS: -0.067054 ns, scan_in[2] to u_request.u_queue_table.entry[1].index_stored[8]$_DFF_P_/SI

Causes
======

- The ``scan_en`` tree named each buffer and its output net alike. The nets now end in ``_net``,
  and the final stage stops on any cell that has the name of a net. The final netlist of r10 has
  none.
- The ``scan_in`` buffers were there after stitching, but the timing-driven incremental placement
  that follows removed them as needless (GPL-0107 reported a repair of -19.3 um2). The scan port
  buffers are now dont_touch, with their nets left free for hold repair.
- The flow held ``scan_en`` at 0 and so never checked hold from the ``scan_in`` pins. Every
  failing shift path started at one of them. The layout stages now read their own constraints,
  the functional ones with ``scan_en`` free and the scan ports checked for hold as in shift.
- Sign-off measures the port budgets from the clock arrival of its own extraction. A port path that
  the flow left at its 8 ps margin read -0.7 ps there. The layout constraints take every input
  10 ps early at its minimum.

Two further changes came from earlier records. The chains are now ordered by clock gate within
each slice, and the global route after repair is a full route instead of an incremental one.

Chain order
===========

r10a and r10b differ only in the chain order. Flops behind one clock gate share a branch of the
tree, and taking them one after another removed two thirds of the hold buffers. The longer scan
wires raised the first global route's wire length from 628,048 to 685,768 um.

=====  ===================  ============  =========  =========  ==========
Run    Chain order          Hold buffers  Instances  Setup WNS  Hold WNS
                                                     SS (ps)    FF (ps)
=====  ===================  ============  =========  =========  ==========
r10a   location             5,169         50,139     50.7       1.2
r10b   clock gate, then     1,665         46,809     84.5       1.2
       location
=====  ===================  ============  =========  =========  ==========

Overflow
========

r10a routed without overflow after M3 went from 0.15 to 0.10. In r10b the incremental route of
the repaired nets left one horizontal edge at x = 143.6 um, y = 126.5 um, by the SQ channel,
flagged with ``capacity:15 usage:15 congestion:1``. r10 routes the whole design again after repair. Both routes end with no
overflowed edge, and detailed routing ends with no violation.

Sign-off
========

r10 ran ``--only slack,electrical,parasitics,clocks``, and all four passed. Slack in ps:

=======  ======  =========  ========
Mode     Corner  Setup WNS  Hold WNS
=======  ======  =========  ========
func     SS      91.2       29.8
func     TT      366.2      14.9
func     FF      429.5      2.0
shift    SS      540.2      29.8
shift    TT      719.2      14.9
shift    FF      817.2      2.0
=======  ======  =========  ========

===============================  ==============  ==============
Check                            First sign-off  r10
===============================  ==============  ==============
Hold func FF (ps)                -0.7            2.0
Hold shift SS (ps)               -67.1           29.8
Hold shift FF (ps)               -47.5           2.0
Ports without a buffer           16              0
Nets without parasitics          249             0
Loaded nets                      52,222          48,161
===============================  ==============  ==============

The worst hold at FF at sign-off is an internal scan path
(``u_request.u_chain_parser.slot[1].descriptor[9].stored[106]`` to ``slot[0].descriptor[17]``),
and only 2 ps remain there, so a small change in the extraction can turn it. The flow's own worst
hold at FF after extraction was 1.3 ps, on a ``scan_in`` path that carries the 10 ps input margin.

What was not run: the other sign-off checks (DRC, LVS, IR drop, gate-level simulation and the
rest) on r10, and the scan shift simulation on its netlist.
