====================================================
Hold padding and margin at global route (r07 to r09)
====================================================

With the RTL at 40,615 synthesized cells, the routed run r07 met setup by 67.8 ps and hold by
1.8 ps, but its instance count rose from 50,104 after the tree to 51,968 after routing. Nearly all
of that came from one hold repair on the global routes:

::

    [INFO RSZ-0046] Found 39 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -5.063 | -13.989 | u_sq_buffer.stage_entry\[442\]$_DFF_P_/SI
        final |      23 |    1852 |            0 |    +0.6% |   5.562 |   0.000 | ...
    [INFO RSZ-0032] Inserted 1852 hold buffers.

The repair also padded ends that already met the margin. With ``-hold_missed_only`` it put 51
buffers on the same ends. That option is the router's own, so it is set in the tools' hook file and
reaches the flow as a variable. r08 used it at the tree and at global route with a margin of 4 ps.
After extraction one scan path missed:

::

    152.7   clock network delay (propagated)
    195.6 v u_request.u_chain_parser.slot[0].descriptor[3].stored[77]$_DFF_P_/SI
    183.2   clock network delay (propagated)
     -0.1   slack (VIOLATED)

The two flops sit on leaves 30 ps apart, and extraction moved that skew by about 4 ps against the
global route estimate. r09 keeps 4 ps after the tree and asks 8 ps at global route, which cost
3,019 buffers there and met hold at both corners.

=====  ==========================  =========  ==========  ==========  ==========
Run    Hold repair at global       Setup WNS  Hold WNS    Hold        Instances
       route                       SS (ps)    FF (ps)     buffers at  routed
                                                          global
                                                          route
=====  ==========================  =========  ==========  ==========  ==========
r07    margin 2 ps, pads all       67.8       1.8         1,852       51,968
r08    margin 4 ps, failing only   53.4       -0.1        542         49,684
r09    margin 8 ps, failing only   53.3       1.7         3,019       52,161
=====  ==========================  =========  ==========  ==========  ==========

The margin now costs about 2,500 instances, 5% of the size target. The cause is the skew between
neighbours in a scan chain, since the chains are ordered by location and not by clock leaf. Ordering
each chain leaf by leaf would take most of these ends out of hold repair. That is not done yet.

r09 is the routed database of this record. Its picture is ``r09_routed.png``, drawn from the final
DEF with the signal wires shown. The grey stripes are the M7 reservation, a third of the tracks,
which no wire uses.

What was not run: the whole sign-off, DRC and LVS on the GDS, and a layout at
any other queue count.
