=====================
Queue count trial
=====================

The size target is about 50,000 routed instances, fill, taps and decaps aside, with NUM_QUEUES
chosen between 8 and 24. The design was routed at the RTL default of 16 queues and synthesized
at 8, 10, 11, 12 and 24 (``make synth NUM_QUEUES=N``, which writes to ``build/synth_qN``). All six
netlists come from the same RTL. The SRAMs, the tags and the lists do not depend on the queue
count, so the routed count of the other sizes is estimated by the growth that the routed run
measured at 16 queues.

Counts at 16 queues (r09):

=============================  ==========  ==========
Step                           Instances   Growth
=============================  ==========  ==========
Synthesis                      40,615      1.000
After the tree and repair      49,064      1.208
After global route repair      52,161      1.284
Routed and filled              52,161      1.284
=============================  ==========  ==========

Besides these, the routed layout holds 5,125 taps and about 449,000 fill cells, and the seven SRAMs.
The growth is 1,318 tree buffers, about 2,600 hold buffers after the tree and 3,019 at global
route, and the port, slew and setup repairs.

=========  ===========  =========  ===================  =======================
Queues     Synthesized  Registers  Routed, estimated    Routed, estimated with
                                   (growth 1.284)       4 ps at global route
                                                        (growth 1.223)
=========  ===========  =========  ===================  =======================
8          38,059       18,257     48,878               46,557
10         38,734       18,531     49,745               47,383
11         39,066       18,668     50,172               47,789
12         39,396       18,805     50,595               48,193
16         40,615       19,353     52,161 (routed)      49,684 (routed, r08)
24         42,417       20,449     54,475               51,888
=========  ===========  =========  ===================  =======================

A queue costs about 320 synthesized cells between 8 and 16 queues and about 225 between 16 and 24,
about 137 registers each way, so about 410 routed instances below 16 queues.

The first recommendation was NUM_QUEUES = 11, which rested on the growth measured at 16 queues.

Measured counts
===============

Routed layouts at several counts (fill, taps and decaps aside), each from the RTL of its time:

=========  =====  ===========  ========  ===================================================
Queues     Run    Synthesized  Routed    Flow
=========  =====  ===========  ========  ===================================================
16         r09    40,615       52,161    chains by location, 8 ps hold margin at global route
11         r11    39,066       50,870    same flow
9          r12    38,988       52,251    same flow; more hold buffers than at 11
11         r10    39,066       46,809    chains by clock gate (1,665 hold buffers)
18         r13    40,200       47,959    chains by clock gate
19         r14    40,705       49,301    chains by clock gate
20         r15    41,446       49,357    chains by clock gate
21         r16    40,984       49,466    chains by clock gate
22         r17    41,705       50,010    chains by clock gate
=========  =====  ===========  ========  ===================================================

The count moves by a few hundred instances from run to run, because hold repair does not add the
same number of buffers each time; r12 at 9 queues routed to more than r11 at 11. Ordering the chains
by clock gate (r10) removed about 3,500 hold buffers, so the growth over synthesis fell from 1.30
to 1.20, and the count had to be measured again. With that flow 22 queues route to 50,010, the
nearest to 50,000, and NUM_QUEUES is 22. The RTL default and the bench's cases follow it.
