=========================
vblk_xlat design review
=========================

The plan was reviewed twice before the design work that it governs. The first round read the
requirements and the plan. A second reading of the plan and requirements raised six cases. After
the protocol models and the first RTL changed the plan, a third round read only the requirements
and the changed plan. Each row gives the failing case in short, its severity, the fix or the
reason for none, and the test or run that covers it. Bench runs are named by their plusargs
(``+test=NAME``), and the protocol models by their runs in *Protocol models of the completion
side*.

First round
===========

==  ==========================================================  ========  ============================================  ==========================================
#   Failing case                                                Severity  Fix                                           Covered by
==  ==========================================================  ========  ============================================  ==========================================
1   All tags busy, one freed: the registered search offers it   high      search on the next-state vector, for tags     ``exhaust``; pipeline model
    twice in consecutive cycles, so two requests share a tag                and lists                                     ``pipeline_completions``
2   A reset of one domain clears a crossing pointer that the    high      flush handshake; pointers off the domain      ``core_reset``, ``pcie_reset``; message
    far side still reads; AXI bursts and SQE beats are lost               reset; owed bursts ended with SLVERR          model ``messages_resets``
3   A core reset restores eight credits while the router        high      router input port reset with ``core_rst_n``;  ``core_reset`` (router model resets);
    still holds flits                                                     ``noc_credit`` ignored in reset               *vblk_xlat integration notes*
4   CID equal to the tag: a late completion or list read of a   high      8-bit epoch in CID and list address;          ``core_reset``, ``completion``; message
    command lost in a core reset hits a reused tag or list                stale and unknown completions dropped          model ``messages_epoch_cleared``
5   A configuration packet overtakes a chain waiting in the     high      packets pass through the chain buffer and     ``config``
    chain buffer                                                          are applied at the translator
6   Three flits per completion do not fit completions less      medium    issue at most every third cycle with room     pipeline model ``pipeline_rate``;
    than three cycles apart                                               reserved; no stall after issue                ``credit``
7   The latency counted only to the element write               medium    index written at cycle 7, figure measured     ``latency`` (``FIGURE
                                                                          to it                                         used_ring_latency_cycles``)
8   Status, element and index order relies on in-order          medium    in-order delivery is an integration           *vblk_xlat integration notes*; the
    delivery                                                              requirement                                   message model assumes it
9   Timing budget overstated; an uncertainty of 33 ps is        medium    budget restated, SDC at 33.4 ps               ``signoff --early`` sdc check; placed
    below the limit                                                                                                     timing in runs/
10  The cell ceiling of 100,000 is not the size target          medium    none: the ceiling bounds synthesis; the       counts in runs/
                                                                          size is tracked by the project's count
11  Growth after synthesis underestimated                       medium    growth measured after the clock tree before   trial count record in runs/
                                                                          ``NUM_QUEUES`` is set
12  A 25 um east strip cannot hold the pcie logic               medium    strip of about 40 um, set at placement        floorplan check; density map in runs/
==  ==========================================================  ========  ============================================  ==========================================

Second round
============

==  ==========================================================  ========  =============================================  ==========================================
#   Failing case                                                Severity  Fix                                            Covered by
==  ==========================================================  ========  =============================================  ==========================================
1   Firmware serves a punted chain and writes used slot 10      high      firmware completion packet; the block          ``config``; pipeline model
    while the block still holds index 10 for its own                      writes element and index, so the index has  `  `pipeline_operations``
    completion                                                            one owner
2   A 4 KiB write at sector 5 on 4 KiB blocks is translated to  high      block-alignment punt (reason 7) at the         ``punt`` (shifts 0 to 3); ``shift_7``
    LBA 0; 512 bytes gives NLB of FFFFh                                   translator, with the shift in stream order     (shift 7, ``make status-run``)
3   A legal 64 KiB chain has 19 descriptors and never           high      slots of 19 descriptors; a longer chain        ``translate`` (17 data descriptors),
    completes in an 18-descriptor slot                                    keeps 19 and is punted with its count          ``punt`` (more than 19)
4   A request translated during the abort walk is failed to     high      translation stops at the pcie reset and        ``pcie_reset``; message model
    the guest and still sent to the drive                                 restarts after the walk                        ``messages_traffic``
5   A core reset between the two beats of an entry hangs the    high      whole entries in the egress crossing; a        ``core_reset``
    flush or corrupts the next command                                    started entry is finished
6   Credits reserved at issue allow only 180 M completions a    medium    a completion flit queue reserved at issue;     ``workload`` (credits returned after 6
    second                                                                credits spent as flits leave; return time      cycles); pipeline model ``pipeline_rate``
                                                                          of at most 6 cycles stated
==  ==========================================================  ========  =============================================  ==========================================

Third round
===========

==  ==========================================================  ========  ===========================================  ==========================================
#   Failing case                                                Severity  Fix                                          Covered by
==  ==========================================================  ========  ===========================================  ==========================================
1   64 lists held for a 1,024-cycle completion round trip give  high      throughput condition restated: completions   ``workload``
    one request per 16 cycles                                             within 200 cycles of their entry
2   The pcie side finishes a started entry while the receiver   medium    integration requirement: the second beat is  *vblk_xlat integration notes*; not
    waits for completions, and ``cqe_tready`` is closed                   taken without waiting on completions         tested (a property of the receiver)
3   The specification said every register is reset, which       medium    none in the RTL, which already keeps the     ``core_reset``
    would zero a started entry in the egress crossing                     storage off the reset; text corrected
4   A firmware completion for a queue unset since a core reset  medium    such a packet is refused as malformed        open: no bench case yet
    writes near address zero                                              (event reason 3); firmware must configure
                                                                          the queue first
5   A completion held in the read register across a pcie        medium    none in the RTL, which clears the held       ``pcie_reset``
    flush completes its tag twice                                         check at the walk and checks again after;
                                                                          text added
6   Completions and reads are taken by the pcie side while the  medium    readies close one cycle before their own     ``core_reset``, ``pcie_reset``
    core logic is in reset                                                logic enters reset; the far side's window
                                                                          is stated, and such entries end as stated
7   Six flits of room give one issue per 3.5 cycles, not 3      low       budget corrected                             pipeline model ``pipeline_rate``
8   A duplicate completion after its tag is granted again       low       text corrected: duplicates are caught only   ``completion``
    completes the new request                                             until the tag is reused
9   Reset assertion edges contradict each other                 low       one rule per domain, stated by edge          ``core_reset``, ``pcie_reset``
10  The IR-drop share of the block has no number                low       goal of 1.5% per rail for the block;         ``signoff`` ir figure and goal (1.025%)
                                                                          the M8 mesh was made denser to meet it
==  ==========================================================  ========  ===========================================  ==========================================

Compact derivative
==================

The floorplan of the compact derivative (section Compact derivative of *vblk_xlat floorplan, grid
and timing*) changes the arrangement, so it was reviewed before layout by a reading of the
requirements, the derivative's targets and that section alone, with the kit's LEF files for
pitches and macro pins. No finding was rated high. Each fix is in the section, and the runs that
cover the rows are recorded in *Compact derivative of the 900 MHz block*.

==  ==========================================================  ========  ===========================================  ==========================================
#   Failing case                                                Severity  Fix                                          Covered by
==  ==========================================================  ========  ===========================================  ==========================================
1   The drop was expected at the full layout's 1.07%, but the   medium    estimate restated at up to 1.42%; measured   ``signoff`` ir figure and goal of the
    same current in a die 1.32 times smaller scales it to                 on the first routed trial, with more M7      derivative (1.076%, so no strap added)
    about 1.42%, near the goal of 1.5%                                    and M9 straps if it exceeds 1.3%
2   The final density of about 70% counted the soft-blocked     medium    quoted over the open rows (about 74%);       density map and ``check-floorplan``
    channels; over the open rows it is 74%, and 85% with the              padding kept for global placement only;      utilization of each trial
    placement padding, at the target density                              the east strip watched in the density map
3   M2 has six tracks a row between the rails, so the band      low       track count corrected (1,631 after the       global-route usage per layer of each
    has 864 M2 tracks, not 1,080                                          router's reserve); the buses take 55%        trial
4   The clock entry was said to cross the SQ banks, but         low       text corrected                               pin order check of the derivative
    core_clk enters 1.2 um west of them and pcie_clk over
    the strip
5   The pin channels lie 37 to 52 um from the lattice           low       stated: the stage adds clusters in the       ``spare-check`` of the derivative
    clusters, so the stage adds clusters there, which the                 channels as in the full outline; the
    outline did not count                                                 outline counts 51 clusters' area
6   A third of the 70-track part period of M7 is 23.3 tracks,   low       24 tracks are blocked (rounded up), as the   ``m7-check`` of the derivative
    and 23 would leave less than a third free                             grid script already does
7   Each SQ bank has 521 pins with its clock, not 520           low       figure corrected; the channel is unchanged   none needed
==  ==========================================================  ========  ===========================================  ==========================================

PRP pool derivative
===================

The PRP pool derivative changes the memory architecture and the floorplan (section PRP pool
derivative of *vblk_xlat specification* and of *vblk_xlat floorplan, grid and timing*). Both
sections were reviewed by a reading of the requirements, the derivative's targets and those
sections alone, with the kit's LEF and Liberty files of the macros for pitches, pins and timing.
The review came after the first floorplan trials had been taken to global route and one to a
routed layout, and before the layout that is signed off. No finding was rated high. Each fix is in
the two sections, and the runs that cover the rows are recorded in *PRP pool derivative of the
900 MHz block*.

==  ==========================================================  ========  ===========================================  ==========================================
#   Failing case                                                Severity  Fix                                          Covered by
==  ==========================================================  ========  ===========================================  ==========================================
1   The pool's column was said to carry about 400 west-to-      medium    every bus counted; the list write and the    global-route overflow (none) and the
    east wires, but the list write (265) and the east SQ                  completion fields routed over the pool on    congestion map over the column in each
    bank's write side (264) cross it too, about 820 to 910                M6, the SQ buses over the east bank and      trial; M6 use per layer
    wires, 41 to 46% of its M6; M5 cannot carry them east                 through the gap
2   The drop argument said only the last step into the macro    medium    argument replaced; the drop of the first     ``signoff`` ir figure and goal of the
    rails doubles, but the load per area is unchanged and the             routed layout decides, with an M7 pair       derivative
    current per M7 and M9 strap doubles; 3.0 mV were left to              over the pool if it exceeds 1.5%; no M9
    the goal and no figure was given                                      strap, since those are the supply pins
3   The pool and the east SQ bank face the strip with only      medium    a soft placement blockage of 10 um in        global route of trial 7 against trial 3;
    their 2 um halo, while each pin channel has a keep-out;               front of each (``strip_keepout``) tried:     routed DRC (0) and sign-off of both
    1,044 wires leave those edges                                         6 ps better at global route, but the         layouts
                                                                          scan_en tree broke its slew limit at
                                                                          sign-off, so not taken
4   Each row was said to be written once, but not shown; a      medium    stated from the request path (a list is      ``pool-order-check`` (the assertion
    row written in two parts would lose its first lanes                   built from a complete slot, rows in order    passes the builder's order and refuses a
    without bit write                                                     in consecutive cycles); the pool asserts     row written again); the bench with the
                                                                          the order                                    assertion in the derivative's pool
5   Lanes past a list's count take the builder's lane           low       stated in the specification (undefined       specification statement; the bench does
    registers, unknown in a four-state simulation where the               at the ports, as before; unknown in a        not read those entries (*vblk_xlat
    banks returned an earlier list's entries                              four-state simulation)                       verification*)
6   The budget gave the pool 25% of its port and left the       low       budget row corrected to one row write and    specification statement
    read out; one write and one read per request is 50%                   one row read, 50%
7   A read of a list still being written has no stated          low       stated in *vblk_xlat ports and packet        specification statement
    outcome (old row before the write lands, new row after)               formats*: any mix of old and new entries,
                                                                          OKAY
8   The pool's clock pin was said to be about 92 um from the    low       distance (156.8 um) and wording corrected    the pool's clock latency and lead in the
    clock entry, which is its x distance only, and R0 was                                                              clock tree report
    said to face the SQ channel
==  ==========================================================  ========  ===========================================  ==========================================
