=============================================
Closing under the frozen outline (r19 to r23)
=============================================

The block passed the whole sign-off on r18 (commit acc7b21), with the die that RTL freeze fixed.
This round keeps that verdict and closes what a chip team would still refuse at hand-off: the
thin hold at FF, the worst paths and the four known risks without a record, and the stock DRC
markers that the block's own grid added. The RTL did not change. The final layout is r23, and
its whole sign-off ran as ``make signoff SIGNOFF_FLAGS=--record`` on commit 6adf1c9:

::

    PASS  slack        36 of 36 items passed, 398 s
    PASS  drc          3 of 3 items passed, 822 s
            note: 40463 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 945 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS vblk_xlat: 29 passed; not applicable: frozen, antenna, levels, faults, record

Hold at the SQ SRAM inputs
==========================

The worst hold at FF was +1.95 ps, from ``u_sq_buffer.stage_entry`` through one inverter to
``wd_in`` of both SQ banks. The staging flops sit behind their own clock gate, whose branch
reached them at 152 ps, while the banks' clock came at 168 ps:

::

    0.1524 ^ u_sq_buffer.stage_entry[482]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.2227 v u_sq_buffer.u_high_bank.u_macro/wd_in[226] (fakeram7_64x256)
    0.1675 ^ u_sq_buffer.u_high_bank.u_macro/clk (fakeram7_64x256)
    0.0500    library hold time
    0.0019    slack (MET)

The tree stage had fed each SRAM's clock buffer from the net that brought it nearest to 10 ps
before the mean arrival at all flops. That target knew nothing of the flops that launch into the
SRAM. Hold repair then padded the ends to 12 ps on the global-route estimates, and the route and
extraction took 10 ps of that back at these ends.

The tree stage now tries the nets from the leaf buffer towards the root and takes the first one
that leaves 25 ps of hold at the SRAM's own inputs at FF before any repair. The SQ banks moved
from 163 to 103 and 112 ps, and their inputs kept 173 to 183 ps of setup at SS. With that alone
(r19) hold at FF was +7.3 ps in the flow, now at short scan paths between leaves of the tree,
which the route after the global-route repair had taken from 12 to 4 ps.

Two ways to keep 6 ps at sign-off were tried. A hold margin of 20 ps at global route (r20) gave
+14.8 ps at sign-off but took 3,245 more buffers, which would have moved the size figure. A
repair stage on the extracted routes (``flow/route_repair.tcl``, r21) pads only the ends below
10 ps: 5 buffers, 12 nets routed again, +9.2 ps at sign-off. The router's extraction and
sign-off's agreed within 1 ps at these ends, so the stage was kept. The 6 ps is the goal because
the chip times the four copies flat, and flat timing of a hardened ASAP7 block of this size reads
hold inside the block 4 to 6 ps worse than the block alone. *vblk_xlat floorplan, grid and
timing* (section Hold repair) gives the reason, and sign-off now holds the figure as a goal
(``hold_slack_ns`` at least 0.006).

In r21 setup at SS fell from +82.5 to +73.2 ps. The worst paths were now the shift select of the
translator (``fetch_shift`` to ``issue_nlb``, eight repair inverters in a row) and the tag search,
which the repairs before routing leave wherever their last estimate put them. The same stage now
first sizes every path below 90 ps at SS on the extracted routes: 60 cells changed, 48 of them to
LVT, and no cell was added (r22, r23).

Stock DRC markers of the grid
=============================

The deck asks each cut from V1 to V7 to be exactly as wide as the wire above it. No cut under a
supply strap can meet that, and sign-off counts these markers as classes that stock blocks break
too. The M1 to M6 grid is the kit's stock grid, so its V2, V4 and V5 markers come with it. The
M6 to M7 and M7 to M8 arrays are the block's own. M7 to M8 held 147 cuts per crossing (21 rows of
7), and all 17,311 markers of ``V7.M8.AUX.2`` in the sampled windows came from them.

The arrays were cut down, and the drop measured each time at sign-off:

==========================  =========  =========  ========================  ===============
Arrays                      V6 cuts    V7 cuts    V7.M8.AUX.2 markers       Static drop
==========================  =========  =========  ========================  ===============
r18, full                   6          147        17,311                    1.025% (7.17 mV)
r21                         2          4          462                       1.626% (11.38 mV)
r22                         6          8          960                       1.220% (8.54 mV)
r23                         6          56         6,744                     1.065% (7.45 mV)
==========================  =========  =========  ========================  ===============

Two V6 cuts cost 2.8 mV and eight V7 cuts 1.4 mV, so the drop climbs through these vias in
series with the sparse M7 straps. r23 keeps the M6 to M7 arrays whole and eight rows of the
seven columns between M7 and M8. That removes 10,567 markers of ``V7.M8.AUX.2`` (61%) for
0.28 mV of drop, and the drop stays within the block's goal of 1.5%. No cut pattern that
keeps the rule itself was found: any cut under a strap wider than the cut breaks it.

Markers per rule in the sampled windows (74 of the die's 368, drawn with the default seed in both
runs):

=================  ============  ============  ===========================================
Rule               r18           r23           Source
=================  ============  ============  ===========================================
V4.M5.AUX.2        9,249         9,207         stock grid, M2 to M5 stacks under M5 straps
V7.M8.AUX.2        17,311        6,744         the block's M7 to M8 arrays
M1.S.2             5,759         5,930         cells
LIG.S.4-5          5,758         5,929         cells
V5.M6.AUX.2        5,878         5,788         stock grid, M5 to M6 arrays
V2.M3.AUX.2        4,533         4,534         stock grid, M2 to M5 stacks
M4.S.5             939           923           router, short parallel runs
V6.M7.AUX.2        737           729           the block's M6 to M7 arrays
LIG.LISD.S.7       334           302           cells
M5.S.5             198           194           router
V0.S.1             133           127           cells
M4.S.3             49            36            router
M4.S.4             28            20            router
Total              50,906        40,463
=================  ============  ============  ===========================================

The chip's DRC will see these classes in every copy, and more of them outside the sampled
windows. The cell, router and stock grid classes are the same as a stock block's.

Worst paths
===========

The tables below were written by ``make closing-figures`` from the r23 sign-off run and pasted here
unchanged. What limits each group:

* core_clk setup at SS (+97.9 ps) is the completion unit's single-cycle work: the enable of its
  front clock gate from the completion entry, and the used-ring index and element address from
  the back queue, about 20 levels each.
* pcie_clk setup (+379 ps) starts at ``prp_rready``, whose input budget takes 1,000 ps of the
  2,000 ps period before the 9 to 12 levels of the read port.
* The ``path delay`` group (+556 ps) is the PRP data crossing, bounded to one core period from the
  FIFO word to the read port's register. It is the worst in shift mode, whose clocks run at 10 ns.
* Port outputs (+266 ps) are ``noc_flit``, registered two cells from the pin, against the 500 ps
  budget of the NoC port.
* Hold at FF is set by the repair on the extracted routes: the worst ends are scan paths between
  flops on different leaves of the tree (``QN`` to ``SI``), padded to 10 ps there and read at
  +9.6 ps by sign-off. The SQ SRAM inputs no longer appear among them.
* Hold at the ports (+18.8 ps) is at ``cqe_tdata``, whose minimum input delay is 0.

Written by ``make closing-figures`` from the sign-off report ``build/signoff/vblk_xlat/report.json`` (verdict PASS) of commit ``1c402f9c2c56`` (the 47 committed files that the report lists match it), its timing reports in ``build/signoff/vblk_xlat/timing``, and the timer's own runs on ``build/flow/9_final.def`` with sign-off's extracted parasitics.

=====  ========  ==========  =====================================================================  ==========================================================================  ======  ============  =============  ==========  ========
Mode   Check     Group       Startpoint                                                             Endpoint                                                                    Levels  Arrival (ps)  Required (ps)  Slack (ps)  Source
=====  ========  ==========  =====================================================================  ==========================================================================  ======  ============  =============  ==========  ========
func   setup SS  core_clk    ``u_cqe_crossing.cqe_data[96]$_DFF_P_``                                ``u_completion.u_completion_unit.u_front_gate.u_cell/ENA``                  20      1094.0        1191.9         97.9        sign-off
func   setup SS  core_clk    ``u_completion.u_completion_unit.back_queue[0]$_DFF_P_``               ``u_completion.u_completion_unit.index_next[15]$_DFF_P_/D``                 20      1241.9        1347.4         105.5       sign-off
func   setup SS  core_clk    ``u_completion.u_completion_unit.back_queue[0]$_DFF_P_``               ``u_completion.u_completion_unit.index_next[14]$_DFF_P_/D``                 20      1243.3        1349.5         106.2       sign-off
func   setup SS  core_clk    ``u_completion.u_completion_unit.back_queue[4]$_DFF_P_``               ``u_completion.u_completion_unit.element_address[52]$_DFF_P_/D``            22      1240.2        1346.6         106.4       sign-off
func   setup SS  core_clk    ``u_request.u_translator.issue_list$_DFF_P_``                          ``u_request.u_prp_builder.list_value[4]$_DFF_P_/D``                         20      1225.7        1333.4         107.7       sign-off
func   setup SS  pcie_clk    ``prp_rready``                                                         ``u_prp_read.u_port.prp_arready$_DFF_P_/D``                                 12      1717.9        2097.2         379.3       sign-off
func   setup SS  pcie_clk    ``prp_rready``                                                         ``u_prp_read.u_port.outstanding[3]$_DFF_P_/D``                              10      1678.4        2098.9         420.5       sign-off
func   setup SS  pcie_clk    ``prp_rready``                                                         ``u_prp_read.u_port.outstanding[2]$_DFF_P_/D``                              9       1647.7        2096.9         449.1       sign-off
func   setup SS  pcie_clk    ``prp_rready``                                                         ``u_prp_read.u_data_crossing.read_gray[1]$_DFF_P_/D``                       10      1628.2        2110.5         482.3       sign-off
func   setup SS  pcie_clk    ``prp_rready``                                                         ``u_prp_read.u_data_crossing.read_gray[0]$_DFF_P_/D``                       9       1620.5        2109.9         489.4       sign-off
func   setup SS  path delay  ``u_prp_read.u_data_crossing.g_entry[0].entry_data[256]$_DFF_P_``      ``u_prp_read.u_port.prp_rdata[19]$_DFF_P_/D``                               8       509.5         1065.9         556.4       sign-off
func   setup SS  path delay  ``u_prp_read.u_data_crossing.g_entry[0].entry_data[256]$_DFF_P_``      ``u_prp_read.u_port.prp_rdata[72]$_DFF_P_/D``                               9       529.1         1086.0         556.9       sign-off
func   setup SS  path delay  ``u_prp_read.u_data_crossing.g_entry[0].entry_data[256]$_DFF_P_``      ``u_prp_read.u_port.prp_rdata[20]$_DFF_P_/D``                               8       508.3         1066.9         558.7       sign-off
func   setup SS  path delay  ``u_prp_read.u_data_crossing.g_entry[0].entry_data[256]$_DFF_P_``      ``u_prp_read.u_port.prp_rdata[44]$_DFF_P_/D``                               8       508.1         1067.7         559.7       sign-off
func   setup SS  path delay  ``u_prp_read.u_data_crossing.g_entry[0].entry_data[256]$_DFF_P_``      ``u_prp_read.u_port.prp_rdata[97]$_DFF_P_/D``                               8       506.3         1068.2         561.9       sign-off
func   setup SS  ports       ``u_completion.u_noc_transmitter.noc_flit[48]$_DFF_P_``                ``noc_flit[48]``                                                            2       646.4         912.0          265.6       own run
func   setup SS  ports       ``u_completion.u_noc_transmitter.noc_flit[56]$_DFF_P_``                ``noc_flit[56]``                                                            2       642.3         912.0          269.6       own run
func   setup SS  ports       ``u_completion.u_noc_transmitter.noc_flit[47]$_DFF_P_``                ``noc_flit[47]``                                                            2       638.5         912.0          273.4       own run
func   setup SS  ports       ``u_completion.u_noc_transmitter.noc_flit[87]$_DFF_P_``                ``noc_flit[87]``                                                            2       637.5         912.0          274.5       own run
func   setup SS  ports       ``u_completion.u_noc_transmitter.noc_flit[96]$_DFF_P_``                ``noc_flit[96]``                                                            2       635.0         912.0          277.0       own run
func   hold FF   core_clk    ``u_request.u_chain_parser.slot[0].descriptor[2].stored[90]$_DFF_P_``  ``u_request.u_queue_table.entry[4].ring_stored[65]$_DFF_P_/SI``             0       210.4         200.8          9.6         sign-off
func   hold FF   core_clk    ``u_request.u_chain_parser.slot[0].descriptor[7].stored[77]$_DFF_P_``  ``u_request.u_chain_parser.slot[1].descriptor[2].stored[93]$_DFF_P_/SI``    0       217.8         207.7          10.1        sign-off
func   hold FF   core_clk    ``u_request.u_queue_table.entry[10].ring_stored[41]$_DFF_P_``          ``u_request.u_queue_table.entry[9].ring_stored[66]$_DFF_P_/SI``             0       206.2         196.0          10.1        sign-off
func   hold FF   core_clk    ``u_request.u_chain_parser.slot[1].descriptor[5].stored[34]$_DFF_P_``  ``u_request.u_chain_parser.slot[1].descriptor[3].stored[96]$_DFF_P_/SI``    0       210.4         200.2          10.2        sign-off
func   hold FF   core_clk    ``u_request.u_chain_parser.slot[0].descriptor[5].stored[90]$_DFF_P_``  ``u_request.u_chain_parser.slot[0].descriptor[12].stored[101]$_DFF_P_/SI``  0       211.5         201.3          10.2        sign-off
func   hold FF   pcie_clk    ``u_reset.pcie_pair_last[1]$_DFF_P_``                                  ``u_reset.pcie_responder_count[1]$_DFFE_PP_/SI``                            0       151.1         138.5          12.6        sign-off
func   hold FF   pcie_clk    ``u_sq_buffer.u_egress.u_write_sync.meta[2]$_DFF_P_``                  ``u_cqe_crossing.u_fifo.write_gray[0]$_DFF_P_/SI``                          0       148.7         135.1          13.6        sign-off
func   hold FF   pcie_clk    ``u_prp_read.u_port.g_track[6].entry_data[0]$_DFF_P_``                 ``u_prp_read.u_port.g_track[7].entry_data[7]$_DFF_P_/SI``                   0       146.1         132.3          13.8        sign-off
func   hold FF   pcie_clk    ``u_cqe_crossing.u_fifo.g_entry[5].entry_data[73]$_DFF_P_``            ``u_cqe_crossing.u_fifo.g_entry[7].entry_data[71]$_DFF_P_/SI``              0       146.6         132.7          13.9        sign-off
func   hold FF   pcie_clk    ``u_cqe_crossing.u_fifo.g_entry[6].entry_data[67]$_DFF_P_``            ``u_cqe_crossing.u_fifo.g_entry[4].entry_data[75]$_DFF_P_/SI``              0       147.8         133.7          14.1        sign-off
func   hold FF   ports       ``cqe_tdata[114]``                                                     ``u_cqe_crossing.u_fifo.g_entry[1].entry_data[114]$_DFF_P_/D``              1       152.3         133.5          18.8        own run
func   hold FF   ports       ``cqe_tdata[114]``                                                     ``u_cqe_crossing.u_fifo.g_entry[2].entry_data[114]$_DFF_P_/D``              1       152.0         133.0          19.0        own run
func   hold FF   ports       ``cqe_tdata[126]``                                                     ``u_cqe_crossing.u_fifo.g_entry[0].entry_data[126]$_DFF_P_/D``              1       152.7         133.6          19.2        own run
func   hold FF   ports       ``cqe_tdata[114]``                                                     ``u_cqe_crossing.u_fifo.g_entry[0].entry_data[114]$_DFF_P_/D``              1       152.5         133.3          19.2        own run
func   hold FF   ports       ``cqe_tdata[112]``                                                     ``u_cqe_crossing.u_fifo.g_entry[0].entry_data[112]$_DFF_P_/D``              1       152.7         133.2          19.5        own run
shift  setup SS  core_clk    ``u_completion.u_noc_transmitter.noc_flit[48]$_DFF_P_``                ``noc_flit[48]``                                                            2       646.4         7034.4         6388.0      sign-off
shift  setup SS  core_clk    ``u_completion.u_noc_transmitter.noc_flit[56]$_DFF_P_``                ``noc_flit[56]``                                                            2       642.3         7034.4         6392.0      sign-off
shift  setup SS  core_clk    ``u_completion.u_noc_transmitter.noc_flit[47]$_DFF_P_``                ``noc_flit[47]``                                                            2       638.5         7034.4         6395.8      sign-off
shift  setup SS  core_clk    ``u_completion.u_noc_transmitter.noc_flit[87]$_DFF_P_``                ``noc_flit[87]``                                                            2       637.5         7034.4         6396.9      sign-off
shift  setup SS  core_clk    ``u_completion.u_noc_transmitter.noc_flit[96]$_DFF_P_``                ``noc_flit[96]``                                                            2       635.0         7034.4         6399.4      sign-off
shift  setup SS  pcie_clk    ``prp_rready``                                                         ``u_prp_read.u_port.prp_arready$_DFF_P_/D``                                 12      3717.9        9857.2         6139.3      sign-off
shift  setup SS  pcie_clk    ``prp_rready``                                                         ``u_prp_read.u_port.outstanding[3]$_DFF_P_/D``                              10      3678.4        9858.9         6180.5      sign-off
shift  setup SS  pcie_clk    ``prp_rready``                                                         ``u_prp_read.u_port.outstanding[2]$_DFF_P_/D``                              9       3647.7        9856.9         6209.1      sign-off
shift  setup SS  pcie_clk    ``prp_rready``                                                         ``u_prp_read.u_data_crossing.read_gray[1]$_DFF_P_/D``                       10      3628.2        9870.5         6242.3      sign-off
shift  setup SS  pcie_clk    ``prp_rready``                                                         ``u_prp_read.u_data_crossing.read_gray[0]$_DFF_P_/D``                       9       3620.5        9869.9         6249.4      sign-off
shift  setup SS  path delay  ``u_prp_read.u_data_crossing.g_entry[0].entry_data[256]$_DFF_P_``      ``u_prp_read.u_port.prp_rdata[19]$_DFF_P_/D``                               8       509.5         1065.9         556.4       sign-off
shift  setup SS  path delay  ``u_prp_read.u_data_crossing.g_entry[0].entry_data[256]$_DFF_P_``      ``u_prp_read.u_port.prp_rdata[72]$_DFF_P_/D``                               9       529.1         1086.0         556.9       sign-off
shift  setup SS  path delay  ``u_prp_read.u_data_crossing.g_entry[0].entry_data[256]$_DFF_P_``      ``u_prp_read.u_port.prp_rdata[20]$_DFF_P_/D``                               8       508.3         1066.9         558.7       sign-off
shift  setup SS  path delay  ``u_prp_read.u_data_crossing.g_entry[0].entry_data[256]$_DFF_P_``      ``u_prp_read.u_port.prp_rdata[44]$_DFF_P_/D``                               8       508.1         1067.7         559.7       sign-off
shift  setup SS  path delay  ``u_prp_read.u_data_crossing.g_entry[0].entry_data[256]$_DFF_P_``      ``u_prp_read.u_port.prp_rdata[97]$_DFF_P_/D``                               8       506.3         1068.2         561.9       sign-off
shift  setup SS  ports       ``pcie_rst_n``                                                         ``u_pcie_reset.u_sync.meta$_DFF_P_/D``                                      1       58.6          1066.6         1007.9      own run
shift  setup SS  ports       ``core_rst_n``                                                         ``u_core_reset.u_sync.meta$_DFF_P_/D``                                      1       62.9          1071.8         1008.9      own run
shift  setup SS  ports       ``prp_rready``                                                         ``u_prp_read.u_port.prp_arready$_DFF_P_/D``                                 12      3717.9        9857.2         6139.3      own run
shift  setup SS  ports       ``prp_rready``                                                         ``u_prp_read.u_port.outstanding[3]$_DFF_P_/D``                              10      3678.4        9858.9         6180.5      own run
shift  setup SS  ports       ``prp_rready``                                                         ``u_prp_read.u_port.outstanding[2]$_DFF_P_/D``                              9       3647.7        9856.9         6209.1      own run
shift  hold FF   core_clk    ``u_request.u_chain_parser.slot[0].descriptor[2].stored[90]$_DFF_P_``  ``u_request.u_queue_table.entry[4].ring_stored[65]$_DFF_P_/SI``             0       210.4         200.8          9.6         sign-off
shift  hold FF   core_clk    ``u_request.u_chain_parser.slot[0].descriptor[7].stored[77]$_DFF_P_``  ``u_request.u_chain_parser.slot[1].descriptor[2].stored[93]$_DFF_P_/SI``    0       217.8         207.7          10.1        sign-off
shift  hold FF   core_clk    ``u_request.u_queue_table.entry[10].ring_stored[41]$_DFF_P_``          ``u_request.u_queue_table.entry[9].ring_stored[66]$_DFF_P_/SI``             0       206.2         196.0          10.1        sign-off
shift  hold FF   core_clk    ``u_request.u_chain_parser.slot[1].descriptor[5].stored[34]$_DFF_P_``  ``u_request.u_chain_parser.slot[1].descriptor[3].stored[96]$_DFF_P_/SI``    0       210.4         200.2          10.2        sign-off
shift  hold FF   core_clk    ``u_request.u_chain_parser.slot[0].descriptor[5].stored[90]$_DFF_P_``  ``u_request.u_chain_parser.slot[0].descriptor[12].stored[101]$_DFF_P_/SI``  0       211.5         201.3          10.2        sign-off
shift  hold FF   pcie_clk    ``u_reset.pcie_pair_last[1]$_DFF_P_``                                  ``u_reset.pcie_responder_count[1]$_DFFE_PP_/SI``                            0       151.1         138.5          12.6        sign-off
shift  hold FF   pcie_clk    ``u_sq_buffer.u_egress.u_write_sync.meta[2]$_DFF_P_``                  ``u_cqe_crossing.u_fifo.write_gray[0]$_DFF_P_/SI``                          0       148.7         135.1          13.6        sign-off
shift  hold FF   pcie_clk    ``u_prp_read.u_port.g_track[6].entry_data[0]$_DFF_P_``                 ``u_prp_read.u_port.g_track[7].entry_data[7]$_DFF_P_/SI``                   0       146.1         132.3          13.8        sign-off
shift  hold FF   pcie_clk    ``u_cqe_crossing.u_fifo.g_entry[5].entry_data[73]$_DFF_P_``            ``u_cqe_crossing.u_fifo.g_entry[7].entry_data[71]$_DFF_P_/SI``              0       146.6         132.7          13.9        sign-off
shift  hold FF   pcie_clk    ``u_cqe_crossing.u_fifo.g_entry[6].entry_data[67]$_DFF_P_``            ``u_cqe_crossing.u_fifo.g_entry[4].entry_data[75]$_DFF_P_/SI``              0       147.8         133.7          14.1        sign-off
shift  hold FF   ports       ``cqe_tdata[114]``                                                     ``u_cqe_crossing.u_fifo.g_entry[1].entry_data[114]$_DFF_P_/D``              1       152.3         133.5          18.8        own run
shift  hold FF   ports       ``cqe_tdata[114]``                                                     ``u_cqe_crossing.u_fifo.g_entry[2].entry_data[114]$_DFF_P_/D``              1       152.0         133.0          19.0        own run
shift  hold FF   ports       ``cqe_tdata[126]``                                                     ``u_cqe_crossing.u_fifo.g_entry[0].entry_data[126]$_DFF_P_/D``              1       152.7         133.6          19.2        own run
shift  hold FF   ports       ``cqe_tdata[114]``                                                     ``u_cqe_crossing.u_fifo.g_entry[0].entry_data[114]$_DFF_P_/D``              1       152.5         133.3          19.2        own run
shift  hold FF   ports       ``cqe_tdata[112]``                                                     ``u_cqe_crossing.u_fifo.g_entry[0].entry_data[112]$_DFF_P_/D``              1       152.7         133.2          19.5        own run
=====  ========  ==========  =====================================================================  ==========================================================================  ======  ============  =============  ==========  ========

Rows marked sign-off are taken from sign-off's setup report at SS and hold report at FF, which hold the five worst paths of each path group. The group ``path delay`` holds the paths under ``set_max_delay`` (clock crossings, resets and, in func mode, the scan ports). Rows marked own run come from the timer run of the closing figures on the same layout, parasitics, libraries and constraints. Levels count the cells on the data path from the launching register, macro or input port to the endpoint, without the clock tree.

The own runs against sign-off's worst slack (at most 1 ps apart):

* func SS setup, worst of core_clk: own run 97.9 ps, sign-off 97.9 ps (agrees, 0.00 ps apart)
* func SS setup, worst of pcie_clk: own run 379.3 ps, sign-off 379.3 ps (agrees, 0.00 ps apart)
* func SS setup, worst of path delay: own run 556.4 ps, sign-off 556.4 ps (agrees, 0.00 ps apart)
* func SS worst setup: own run 97.9 ps, sign-off 97.9 ps (agrees, 0.00 ps apart)
* func SS worst output setup: own run 265.6 ps, sign-off 265.6 ps (agrees, 0.00 ps apart)
* func FF hold, worst of core_clk: own run 9.6 ps, sign-off 9.6 ps (agrees, 0.00 ps apart)
* func FF hold, worst of pcie_clk: own run 12.6 ps, sign-off 12.6 ps (agrees, 0.00 ps apart)
* func FF worst hold: own run 9.6 ps, sign-off 9.6 ps (agrees, 0.00 ps apart)
* func FF worst output hold: own run 57.9 ps, sign-off 57.9 ps (agrees, 0.00 ps apart)
* shift SS setup, worst of core_clk: own run 6388.0 ps, sign-off 6388.0 ps (agrees, 0.00 ps apart)
* shift SS setup, worst of pcie_clk: own run 6139.3 ps, sign-off 6139.3 ps (agrees, 0.00 ps apart)
* shift SS setup, worst of path delay: own run 556.4 ps, sign-off 556.4 ps (agrees, 0.00 ps apart)
* shift SS worst setup: own run 556.4 ps, sign-off 556.4 ps (agrees, 0.00 ps apart)
* shift SS worst output setup: own run 6388.0 ps, sign-off 6388.0 ps (agrees, 0.00 ps apart)
* shift FF hold, worst of core_clk: own run 9.6 ps, sign-off 9.6 ps (agrees, 0.00 ps apart)
* shift FF hold, worst of pcie_clk: own run 12.6 ps, sign-off 12.6 ps (agrees, 0.00 ps apart)
* shift FF worst hold: own run 9.6 ps, sign-off 9.6 ps (agrees, 0.00 ps apart)
* shift FF worst output hold: own run 57.9 ps, sign-off 57.9 ps (agrees, 0.00 ps apart)

Known risks
===========

The four risks that the requirements name, measured on r23 by ``make closing-figures`` (pasted
unchanged). *vblk_xlat specification* keeps the same figures in its section Timing.

Written by ``make closing-figures`` from the sign-off report ``build/signoff/vblk_xlat/report.json`` (verdict PASS) of commit ``1c402f9c2c56`` (the 47 committed files that the report lists match it), the flow's global route log ``build/flow/8_1_global_route.log``, the final DEF ``build/flow/9_final.def`` and the own timer run on it.

==================  =====================================================  ===================================================================================================================================  =========  ==================================================
Risk                Figure                                                 Measured                                                                                                                             Limit      Source
==================  =====================================================  ===================================================================================================================================  =========  ==================================================
West-to-east buses  Global-route overflow after the congestion iterations  0 tracks (use over the die M2 20.0%, M4 27.1%, M6 26.2%, M7 21.4%)                                                                   none       flow, ``8_1_global_route.log``
West-to-east buses  Overflow in ``8_1_congestion.rpt``                     no report written, so no edge over                                                                                                   none       flow
West-to-east buses  Overflow in ``8_1_congestion_repaired.rpt``            no report written, so no edge over                                                                                                   none       flow
West-to-east buses  M2 track use in the band                               14.6% (15125 of 103638 um)                                                                                                           none       final layout, ``9_final.def``
West-to-east buses  M4 track use in the band                               29.3% (28219 of 96241 um)                                                                                                            none       final layout, ``9_final.def``
West-to-east buses  M6 track use in the band                               23.4% (15125 of 64527 um)                                                                                                            none       final layout, ``9_final.def``
West-to-east buses  M7 track use outside the reserved stripes              10.4% (34643 of 334326 um)                                                                                                           none       final layout, ``9_final.def``
West-to-east buses  M7 signal wire inside the reserved stripes             0.0 um                                                                                                                               0          final layout, ``9_final.def``
Context SRAM read   Worst setup slack from the read data pins              887.4 ps at ``u_request.u_context_store.rd_data[1]$_DFF_P_/D``                                                                       >= 0       own run, func SS
Context SRAM read   Worst setup slack from the read data register          736.6 ps at ``u_completion.u_completion_unit.back_address[33]$_DFF_P_/D``                                                            >= 0       own run, func SS
Context SRAM read   Worst setup slack into the address pins                475.2 ps from ``u_completion.u_completion_unit.ctx_rd_en$_DFF_P_``                                                                   >= 0       own run, func SS
Free-list search    Worst setup slack through the search                   108.6 ps, 16 levels, ``u_completion.u_completion_unit.back_tag[0]$_DFF_P_`` to ``u_request.u_tag_allocator.grant_tag[4]$_DFF_P_/D``  >= 0       own run, func SS
Used-ring latency   Completion to used-ring write, core cycles             7 (7 to 7)                                                                                                                           at most 8  sign-off bench, ``bench_used_ring_latency_cycles``
==================  =====================================================  ===================================================================================================================================  =========  ==================================================

The band is the macro-free channel between the PRP row and the SQ row, over the span that both rows cover: x = 106.1 to 184.6 um and y = 44.2 to 103.0 um, from the macro placements of the DEF. Track use on a horizontal layer is the length of its horizontal signal wire in the band, divided by the length of its horizontal tracks in the band less the parts under supply wires of that layer (M2 rails and M6 straps). M7 use is taken over the whole die height in the same way, with its vertical wire and tracks, 2373 of whose 3560 tracks lie outside the 11 reserved stripes. Wires are counted by their centre lines, so the figures say how many tracks are taken, not how close the wires come to a stripe.

The context SRAM's read data goes straight into a register (``u_request.u_context_store.rd_data``), so the completion logic behind it is timed from that register. The free-list search is flattened into unnamed gates and is found by its only loads, the grant tag and available flag of ``u_request.u_tag_allocator``, whose fan-in holds all 256 busy registers.

The global-route overflow is taken from the router's last final congestion report in the log. The router writes a congestion report file only where an edge is over capacity, and the flow deletes the files of the previous run before it routes, so a missing file means that its route left no edge over.

Mutants
=======

Mutant 90 (the settle count of the core responder one cycle short) is now caught by the
``pcie_reset`` run, which judges the flush handshake of a pcie reset edge by edge and sweeps ten
short resets across the clock phases. The port note gives the handshake in *vblk_xlat ports and
packet formats*, section Flush handshake. Sign-off's mutants check on r23:

::

    PASS  mutants      2 of 2 items passed, 370 s
    all      93.333 % (at least 85), 28 of 30 caught
    control  95 % (at least 70), 19 of 20 caught

Mutant 29 is proved equal to the RTL by ``make mutant-proofs`` (the changed ``chain_parser``
against the unchanged one, register by register, exit 0), which now runs in CI. A patch that
changes page entry 8 in the same way is a real fault, and the proof refuses it
(``make mutant-proofs-fault``). Sign-off still counts 29 as a survivor, since its own equivalence
attempt on the mutant does not finish. Mutant 6 could not be proved: the module alone differs from
reset on (a trace at ``epoch[2]``), and the whole block from reset gave no answer. No port sequence
was found that shows it. Mutant 93 gave no answer on the whole block either, and by reading the
logic the changed entry always holds its right value when a list reads it. Both stay listed as
survivors in *vblk_xlat verification plan*, section Mutants.

Before and after
================

Sign-off figures of r18 (commit acc7b21) and r23:

===========================  ==================  ==================
Figure                       r18                 r23
===========================  ==================  ==================
setup, func SS               +82.5 ps            +97.9 ps
setup, func TT               +367.3 ps           +372.8 ps
setup, func FF               +430.5 ps           +433.7 ps
setup, shift SS              +569.0 ps           +556.4 ps
setup, shift TT              +740.5 ps           +727.6 ps
setup, shift FF              +829.8 ps           +820.4 ps
hold, SS (both modes)        +34.3 ps            +26.2 ps
hold, TT (both modes)        +18.4 ps            +22.4 ps
hold, FF (both modes)        +1.95 ps            +9.65 ps
static drop                  1.025% (7.17 mV)    1.065% (7.45 mV)
placed instances             50,269              49,486
die area                     34,631.8 um2        34,631.8 um2
cell area                    10,502.1 um2        10,441.2 um2
power, workload at TT        51.98 mW            51.99 mW
stock DRC markers            50,906              40,463
===========================  ==================  ==================

The setup figures of shift mode are those of the PRP data crossing (the ``path delay`` group),
which lost 12.6 ps at SS in the new placement and keeps 556 ps. The drop rose by 0.28 mV with the
smaller M7 to M8 arrays, as described above. The die area goal of the locked limits (at most
34,632 um2) is met by the outline fixed at RTL freeze.

Failed, changed or not checked
==============================

* The own clock tree check failed on r23: with the SRAM clocks tapped early, the spread over all
  sinks at SS was 170.8 ps against its own bound of 111.1 ps. The check now takes the skew over the
  register clock pins (47.9 ps at SS, 31.2 ps at FF) and holds each SRAM clock between the
  registers' mean and 20% of the period before it (44.9 to 145.7 ps ahead). A new fault hangs an
  SRAM clock on the root net and is refused. *Checks beside sign-off* gives the bounds.
* The SRAM clocks now lead the register mean by up to 146 ps at SS, which costs the paths into the
  SRAM inputs the same amount of setup. The own timer run of ``make closing-figures`` on r23
  (``build/closing/timing/func_SS/sram_inputs.txt``) gives the worst input of each SRAM at SS:
  243.1 ps at the context SRAM's write data, 256.8 and 257.0 ps at the SQ banks' chip enables, and
  481.9 to 527.7 ps at the PRP banks' addresses.
* The hold figures at the SRAM pins rest on their typical-only view and remain estimates.
* The DRC deck ran on 74 of the die's 368 windows. The marker counts above are for those windows.
* The r20 trial (hold margin of 20 ps at global route) and the r21 and r22 trials of the via
  arrays were judged by ``signoff run --only`` runs (slack, ir, drc), not by whole runs.
