=====================
Queue count trial
=====================

The size target is about 50,000 routed instances, fill, taps and decaps aside, with NUM_QUEUES
chosen between 8 and 24. We routed the design at the RTL default of 16 queues and synthesized it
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

Recommendation: NUM_QUEUES = 11, which comes to about 50,200 routed instances with the flow as it
stands (10 gives about 49,700). This rests on two things that can move it:

* The hold margin at global route. r08, with 4 ps, routed 49,684 instances at 16 queues and then
  16 would be the nearest. That run missed hold by 0.1 ps at one scan input, so it is not the
  flow's setting.
* The estimate for 11 queues assumes the growth measured at 16. No layout was run at 11.

The RTL default is left at 16.
