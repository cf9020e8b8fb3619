=============================================================
Metal-only ECO for release 1.3: two status map rows (r31)
=============================================================

The port note now maps two more NVMe statuses to virtio status 2 (UNSUPP), where release 1.2 gave
1 (IOERR): SCT 0, SC 0x0B (Invalid Namespace or Format) and SCT 1, SC 0x80 (Conflicting
Attributes). A namespace that answers either will answer the same to every retry, and a guest
driver may retry a request that ends in IOERR, so it is told that the request is not supported,
the way a host NVMe driver classes the two statuses. SC 0x0B or 0x80 under any other status code
type stays IOERR, and the used length follows the status as before. The RTL change is one branch
of the cycle-1 status map in ``completion_unit``:

::

    +      end else if ((code_type == 3'd0 && code_status == 8'h0B) || (code_type == 3'd1 && code_status == 8'h80)) begin
    +        front_status <= VIRTIO_S_UNSUPP[1:0];

It is a metal-only change on the routed base of release 1.2, with the spare cells of that
base and no cell added, moved, resized or removed. The architecture does not change, so the design
review has no new row.

Model and bench first
=====================

The reference model and its unit test took the two rows first. The new short case
``tests/cases/status_1_3.hex`` completes reads, writes and flushes with SC 0x0B and SC 0x80 under
SCT 0, 1, 2 and 7, with the neighbours SC 0x0A and 0x0C under SCT 0 and SC 0x7F and 0x81 under
SCT 1, and with both rows and the Do Not Retry bit set, in order and then out of order. The
completion run carries the same rows after those of release 1.1, so the bench stays at twelve runs.
``status.hex``, the case of the 1.1 row, did not change.

On the 1.2 RTL, before the RTL changed, both cases failed on the new rows alone (the simulator,
``+test=status_1_3`` and ``+test=completion``):

::

    BENCH FAIL: [393142] request 2: status byte 1, expected 2 (NVMe status b)
    BENCH FAIL: [432062] request 7: status byte 1, expected 2 (NVMe status 180)
    BENCH FAIL: [444294] request 14: status byte 1, expected 2 (NVMe status 400b)
    ...
    BENCH FAIL: 6 bench and 0 port errors
    BENCH FAIL: [2660510] request 112: status byte 1, expected 2 (NVMe status b)
    ...
    BENCH FAIL: 6 bench and 0 port errors

On the 1.3 RTL the bench, coverage and mutants pass (16 of 16 bench items, 99.8% of lines and
99.8% of branches, 28 of 30 and 19 of 20 mutants caught, the same survivors 6, 29 and 93), and
``make status-run`` gives ``BENCH PASS`` for ``status`` and ``status_1_3`` on ``rtl/``, six
failures of the 1.1 row on the 1.0 RTL and six of the new rows on the 1.2 RTL.

The start database
==================

``make layout`` copies ``rtl/`` into the build folder, takes ``eco/status_map_1_3.patch`` back out
of the copy and synthesizes it into ``build/synth_1_2``. That netlist is byte-identical to the
synthesis of release 1.2, and the stages that follow rebuilt the routed 1.2 base. ``make
start-check`` holds its final DEF to the SHA-256 of release 1.2's, and the ECO stage depends on it:

::

    start-check: build/flow/9_final.def is release 1.2's layout (SHA-256 216dc67805f9d03ec20e78094823114c5c5310d7769bdd6d0a3aaf0229ecc5b7)

The cone, before and after mapping
==================================

``eco/extract_cone.py`` takes the fan-in cone of the two ``front_status`` registers from the
synthesis of ``rtl/`` back to registers. It has 16 register outputs (``front_code[10:0]``,
``front_work[1:0]``, ``stage_valid[1]`` and both ``front_status`` bits, for the enable) and writes
each gate as its Liberty function. The synthesis then maps it again with only the gate masters of
the spare mix free, for the fewest cells (``tools/spare_map.tcl``).

====================================  ==========================================================
Cone                                  Gates
====================================  ==========================================================
Release 1.2 netlist                   12: 4 INVx1, 2 OA211x2, 2 AO32x1, INVx5, AND3x1, AND5x1,
                                      NAND2x1
Release 1.3 netlist                   21: 8 INVx1, 3 NAND2x1, 2 AND4x1, 2 OR4x1, 2 AO32x1,
                                      OA211x2, OR2x2, AO332x1, AO221x1
Mapped onto the spare masters         22: 4 NAND2x1, 4 NOR2x1, 4 INVx2, 2 NAND3x1, 2 AOI21x1,
                                      2 OAI21x1, 2 OAI22x1, NOR3x1, AO22x1
====================================  ==========================================================

The mapped cone needs two NAND3, AOI21, OAI21 and OAI22 and four each of NAND2, NOR2 and INV, so
it cannot come from one cluster.

Gates on spares
===============

``eco/status_map_1_3.tcl`` gives each gate, in order from the registers forward, the free spare of
its master nearest the middle of the pins that it joins, and moves each gate once more when all its
neighbours have places. The distance is from the spare's centre to that middle point. The list is
``eco/spares_used.txt``, which the spare check reads.

=====  ==============  ==================  =======  ===========
Gate   Master          Spare               Cluster  Distance um
=====  ==============  ==================  =======  ===========
_21_   NAND3x1         spare_21_nand3_0    21       3.42
_22_   INVx2           spare_22_inv_1      22       15.59
_23_   NAND2x1         spare_30_nand2_1    30       22.66
_24_   AOI21x1         spare_22_aoi21_0    22       21.94
_25_   NAND3x1         spare_22_nand3_0    22       23.44
_26_   NAND2x1         spare_21_nand2_0    21       5.30
_27_   NOR2x1          spare_21_nor2_1     21       7.30
_28_   NAND2x1         spare_21_nand2_1    21       7.16
_29_   NOR2x1          spare_21_nor2_0     21       2.49
_30_   NOR2x1          spare_12_nor2_1     12       12.89
_31_   NAND2x1         spare_12_nand2_1    12       11.09
_33_   INVx2           spare_21_inv_0      21       3.92
_34_   NOR3x1          spare_21_nor3_0     21       5.69
_35_   INVx2           spare_21_inv_1      21       12.07
_36_   NOR2x1          spare_12_nor2_0     12       20.61
_37_   AO22x1          spare_21_ao22_0     21       8.07
_32_   AOI21x1         spare_21_aoi21_0    21       9.75
_38_   OAI21x1         spare_21_oai21_0    21       1.99
_40_   OAI21x1         spare_12_oai21_0    12       19.06
_39_   INVx2           spare_30_inv_1      30       14.21
_41_   OAI22x1         spare_21_oai22_0    21       10.01
_42_   OAI22x1         spare_30_oai22_0    30       20.72
=====  ==============  ==================  =======  ===========

Each used input leaves its cluster's tie net for the cone's net, and the D path of each status
register (through its hold buffers, which stay) moves from the old logic to the new. The eight old
gates stay in place: ``_51893_`` and ``_51895_`` (AO32x1) have their outputs unloaded, and
``_51887_``, ``_51888_``, ``_51889_``, ``_51890_``, ``_51891_`` and ``_51894_`` now load only old
gates.

Nets routed again
=================

44 nets lost or gained a pin, and only those were routed again: the 22 new nets
``u_completion.u_completion_unit.eco_status_1`` to ``_22``, the 16 nets of the cone's register
outputs (``_08562_``, ``_08563_``, ``_08755_``, ``_08756_``, ``_09523_``, ``_20034_`` to
``_20044_``), the two old D nets ``_30560_`` and ``_30562_``, which keep only their driver, and the
tie nets ``spare_12_zero``, ``spare_21_zero``, ``spare_22_zero`` and ``spare_30_zero``. No clock or
supply net is among them, and the stage stops if one is.

The router rips up and moves neighbours and clock trunks that it is free to touch, whatever their
wire type. So the 44 nets were routed in a scratch database read from the edited DEF, in which the
other 50,521 routed nets were held as special nets with their 1,178,946 shapes as special wiring,
on M2 to M5 only. Their wiring was then spliced into the edited DEF, and the splice stops if any net
that is not listed has regular wiring in the scratch result. Detailed routing took 6 s and ended
with no violation. The 44 nets have 754.6 um of wire, the longest ``eco_status_3`` with 48.7 um.
The final database is the edited one with that wiring encoded, and it writes back the spliced DEF
byte for byte.

Timing through the change
=========================

``make eco-timing`` gives the worst setup slack at SS and hold slack at FF through each pin of the
cone, on the flow's own extraction of each layout. ``runs/eco_1_3_timing.txt`` holds all 40 pins:
the 16 register outputs, the two D pins and the 22 spare outputs, which drove nothing before. The
table gives the worst of each group.

=========================================  ==============  ==============
Pin                                        Setup SS, ps    Hold FF, ps
                                           1.2 / 1.3       1.2 / 1.3
=========================================  ==============  ==============
``front_status[0]`` D                      633.8 / 309.7   47.9 / 51.0
``front_status[1]`` D                      652.1 / 364.3   30.0 / 63.2
``stage_valid[1]`` QN                      217.9 / 152.9   35.3 / 57.2
``front_work[1]`` QN                       281.7 / 200.4   22.2 / 50.9
``front_code[5]`` QN, worst setup of 11    747.3 / 309.7   19.8 / 31.5
``front_code[4]`` QN, worst hold of 11     742.4 / 311.8   19.9 / 30.8
``front_status[0]`` QN                     822.9 / 794.7   23.0 / 33.3
Outputs of the 22 used spares, worst       - / 309.7       - / 51.0
=========================================  ==============  ==============

The mapping for the fewest cells made the new logic nine spare gates deep to ``front_status[0]``
and eight to ``front_status[1]``, over up to 49 um of wire a net, so the status paths lose up to
324 ps of setup and keep at least 152.9 ps. Hold through every pin of the cone improves, and the
least is 30.8 ps. No spare
buffer or inverter pair was needed. Sign-off's figures did not move beyond the fourth digit:

=====================================  ========================  ========================
Figure                                 Release 1.2 (r30)         Release 1.3 (r31)
=====================================  ========================  ========================
Setup func SS / TT / FF                +111.0 / +366.9 / +429.6  +111.0 / +367.3 / +430.4
Setup shift SS / TT / FF               +571.4 / +739.0 / +829.2  +571.4 / +739.0 / +829.2
Hold SS / TT / FF                      +35.7 / +20.0 / +8.6      +35.7 / +20.0 / +8.6
Drop                                   1.065% (7.455 mV)         1.065% (7.455 mV)
Power, bench workload at TT            52.33 mW                  52.33 mW
Cell area                              10,549.2 um2              10,549.2 um2
Cycles per request, used-ring latency  3.405, 7                  3.405, 7
=====================================  ========================  ========================

The worst paths of the block do not pass through the change, so its setup figure is that of 1.2.

Frozen figures
==============

Sign-off's ``frozen`` check compared the final DEF with the rebuilt 1.2 base of the same run,
keeping ``base_layers``, ``pins``, ``pin_order``, ``outline``, ``clock_tree`` and the layers V5 to
M9 and Pad:

::

    PASS  frozen       15 of 15 items passed, 285 s
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 44

``equiv`` and ``rtl`` proved the final netlist equal to the synthesis of ``rtl/`` and to the RTL,
with ``scan_en`` held at 0 as before.

Mask list
=========

``make mask-list`` (and ``make handoff``, as ``vblk_xlat_masks.txt``) compared the 1.2 base GDS and
the 1.3 GDS layer by layer:

::

    layer          GDS         changed um2   polygons   labels
    M2             20/0           1.001700        185        0
    V1             21/0           0.054108        167        0
    V2             25/0           0.091692        283        0
    M3             30/0           5.132682        165        0
    V3             35/0           0.046224        107        0
    M4             40/0           3.997992         91        0
    V4             45/0           0.046080         80        0
    M5             50/0           5.849088         40        0
    note: placed cells: 513782 in base, 513782 in ECO, 0 placements differ
    MASK LIST PASS: 8 layers changed: M2 V1 V2 M3 V3 M4 V4 M5

M1 shows no difference, so the new V1 landings fall within the cells' M1 pin shapes. Its two faults, a cell
moved one site and an RVT cell swapped for its LVT twin, were refused.

DRC
===

Sign-off's deck ran on the same 74 of the 368 windows as in release 1.2, and every window has the
same stock markers as there (``scripts/drc_windows.py`` against the release 1.2 run). 17 of the 44
nets have wiring in five sampled tiles, which are unchanged too:

===========  ==============  ===========================================================
Tile         Markers         ECO nets with wiring there
             1.2 / 1.3
===========  ==============  ===========================================================
11,9         576 / 576       ``_08756_``, ``_09523_``, ``_20038_``, ``_20039_``,
                             ``spare_30_zero``, ``eco_status_3``, ``_18``, ``_20``, ``_22``
12,7         616 / 616       ``_20040_``, ``_20043_``
12,8         622 / 622       ``eco_status_3``
13,6         420 / 420       ``_08562_``, ``_08563_``, ``_20040_``, ``_20043_``,
                             ``spare_22_zero``, ``eco_status_2``, ``_4``, ``_5``
15,6         451 / 451       ``_08562_``
===========  ==============  ===========================================================

The other 27 nets lie outside the sample. For them the router's own check stands: no violation
after detailed routing. LVS passed.

Spares used and left
====================

The spare check takes the list of used spares, holds every other spare to its rules as before, and
passes with 51 full clusters. 22 spares are used and 896 left:

======  ====  ====  ========================================
Kind    Used  Left  Largest distance to a cluster with one
======  ====  ====  ========================================
inv     4     98    25.19 um
buf     0     102   25.19 um
nand2   4     98    25.19 um
nor2    4     98    32.27 um
nand3   2     49    32.43 um
nor3    1     50    25.19 um
aoi21   2     49    32.43 um
oai21   2     49    32.27 um
aoi22   0     51    25.19 um
oai22   2     49    37.18 um
xor2    0     51    25.19 um
ao22    1     50    25.19 um
======  ====  ====  ========================================

Cluster 21 is left with two buffers, an AOI22 and an XOR2. A later change near the completion unit
finds NOR2, NAND3, AOI21, OAI21 and OAI22 farther than 30 um from some cells (up to 37.2 um for
OAI22). Both new faults of the list, a free spare listed and a used one left out, were refused.

Views
=====

The abstract and the pin order are byte-identical to the committed views (SHA-256 ``d0efe46b...``
and ``19b1f0e7...``), and sign-off's ``rebuilt`` check holds them. The first run of the change
(from a database read from the DEF alone) wrote the same abstract with the supply pins first.
Encoding the routed wiring into the edited database restored the order. The timing models are
renewed. No table value moved by more than 1.07 ps at SS, 0.67 ps at TT and 0.44 ps at FF. The
largest moves are on ``scan_out[8]``.

Pictures
========

.. list-table::
   :widths: 50 50

   * - .. image:: eco_1_3_area.png
          :width: 420
     - .. image:: units.png
          :width: 420

The left picture shows the ECO window (106.6 to 161.0 um across, 43.3 to 91.2 um up), drawn by
``make picture-eco`` from the final DEF: the used spares framed by cluster, the old gates, the
status registers and the new wiring by layer. The right picture is the whole block by unit with its
clusters numbered, among them the four that the change used (12, 21, 22 and 30).

What was not done
=================

* The assignment takes the nearest spare gate by gate. It spread the cone over four clusters,
  where two would have held it. Timing did not need better, so it was left.
* The DRC sample holds 17 of the 44 nets. The others rely on the router's check.
* The scratch routing holds the clock nets as plain special wiring, so the router spaced the new
  wires from them by the LEF's spacing, not by their non-default rule. Sign-off's routing check
  notes the same of every net with a rule.

Clock-rule spacing of the ECO wires (measured after release)
============================================================

This section was added after release 1.3. It measures how close the 44 rerouted nets come to
clock wires, against each clock net's own spacing rule, which the list above left open. The 1.3
layout stays as released.

The tree builder puts the root nets of both clocks under the rule ``CTS_NDR_0``, which keeps the
LEF width and doubles the LEF spacing on every layer. Four nets carry it (``core_clk``,
``pcie_clk``, ``clknet_0_core_clk`` and ``clknet_0_pcie_clk``), which run on M6 and M7 with via
stacks down to their buffers. The other 1,627 clock nets have no rule, so their spacing is the
LEF's.

========  ========  =============
Layers    LEF, um   CTS_NDR_0, um
========  ========  =============
M1 to M3  0.018     0.036
M4, M5    0.024     0.048
M6, M7    0.032     0.064
M8, M9    0.040     0.080
========  ========  =============

The measurement
---------------

``scripts/clock_spacing.py`` rebuilds the metal of each listed net and of every clock net (``USE
CLOCK`` or a ``NONDEFAULTRULE``) from the DEF's routed centre lines and the technology LEF: wires
at the LEF width, or the rule's width on paths that carry the rule, ends extended by half a width
unless the DEF gives the extension, ``RECT`` patches, and the metal pads of every via, the LEF's
and the DEF's generated ones alike. A ``TAPER`` path keeps the LEF spacing, as the DEF defines it.
On each layer it merges a net's shapes and reports the length of the net's edges that face a
clock wire closer than that wire's spacing, the least such spacing, corner-to-corner approaches
and overlaps, and the nearest clock wire within 0.2 um. It fails on a file it cannot read, a line
it cannot parse, clock wiring held as special wiring, or a listed net missing from the DEF, and
with ``--require-clean`` on any run below the rule. Cut layers, the clocks' pins, and the LEF's
width-dependent and end-of-line spacings are not measured. The router's own check covers these.
Its shapes were held against KLayout's reading of the same DEF for the 85 nets of the trial below
and the four nets with the rule. In all 388 net and layer pairs every shape of the check lies
within KLayout's metal, and every wire that KLayout gives the net lies within the check's shapes.

The run on the release DEF (``9f7008ca...``), which ``make clock-spacing`` also runs:

::

    python3 scripts/clock_spacing.py --def build/flow/10_eco.def --nets build/flow/10_eco_nets.txt \
        --lef $KIT_DIR/lef/asap7_tech_1x_201209.lef

    total: 0 of 44 nets below the clock rule, run 0.000 um, 0 corners, 0 overlaps, least spacing -
    clock nets concerned: none
    CLOCK SPACING PASS: none of 44 nets comes closer to a clock wire than its rule

All 44 nets have no run below the rule, no corner and no overlap, so no clock net is concerned.
The nearest clock wires are leaf and branch nets without the rule, at exactly the LEF spacing:

=================================  ====  =============================================
Nearest clock wire within 0.2 um   Nets  Examples
=================================  ====  =============================================
0.018 um (rule 0.018 um)           11    ``_08755_``, ``_20038_``, ``eco_status_5``
0.024 um (rule 0.024 um)           4     ``_08563_``, ``spare_22_zero``, ``eco_status_3``
0.038 to 0.198 um                  20    ``_08756_``, ``eco_status_1``, ``spare_12_zero``
none within 0.2 um                 9     ``_30560_`` and ``_30562_`` have no wire
=================================  ====  =============================================

A separate all-pairs search over the same shapes (not part of the check) puts the nearest shape
under the rule 0.696 um from ``_08562_``, on M5 beside the via stack of ``clknet_0_core_clk`` at
x = 158.4 um. The change met the rule because its wires pass far from the root nets, not because
the scratch routing kept it.

The ECO stage with the rule
---------------------------

``flow/eco_route.tcl`` now reads ``ECO_CLOCK_SPACING``. With ``rule``, the script's default, every
shape of a path that carries a rule is ringed with special wiring on a net of its own
(``eco_clock_keepout``), as wide as the rule's spacing less the LEF's. The router keeps the LEF
spacing from the ring, so a new wire stays at least the rule's spacing from the clock shape.
Tapered paths get no ring. The router counts every place where a ring meets its own clock wire as
a violation, though both are held, so the ring net is deleted after routing and the whole layout
is checked again, and that check writes the stage's DRC report. Obstructions in place of the ring
net were tried first and were counted the same way (1,786 violations). With ``lef`` the stage runs
as it did for release 1.3. The Makefile sets ``ECO_CLOCK_SPACING ?= lef`` so that the 1.3 layout
keeps rebuilding as released, and the value enters ``10_eco.sum`` through
``10_eco_parameters.txt``. A new change sets ``rule``.

Both settings ran the four steps of the stage's recipe in scratch folders outside the build
folder, each holding copies of the rebuilt 1.2 base (``9_final.def`` ``216dc678...``), the
libraries and the cone files, with ``FLOW_DIR`` pointing there:

==============================================  ==================  ==================
Scratch run of the ECO stage                    ``lef``             ``rule``
==============================================  ==================  ==================
Shapes ringed                                   0                   145, on 4 nets
Router violations by iteration                  6, 3, 1, 0          6, 3, 1, 0
Router count at the end                         0                   968, ring contacts
Check of the layout without the rings           not run             0 violations
Routed DEF of the scratch database              ``f2ca546b...``     ``f2ca546b...``
Final DEF                                       ``9f7008ca...``     ``9f7008ca...``
Wire of the 44 nets                             754 um              754 um
Setup SS, core_clk / pcie_clk (flow timing)     +98.7 / +428.9 ps   +98.7 / +428.9 ps
Hold FF, core_clk / pcie_clk (flow timing)      +10.1 / +10.3 ps    +10.1 / +10.3 ps
``clock_spacing.py --require-clean``            pass                pass
==============================================  ==================  ==================

With ``lef`` the stage rebuilt every output of release 1.3 byte for byte (final DEF and database,
netlist, SPEF, path reports and the empty DRC report). With ``rule`` the 44 nets took exactly the
same routes, so the rule costs this change nothing. The timing figures are the stage's own summary
on the flow's extraction, not sign-off's.

Because the 44 nets pass far from the rule's shapes, the rings were also tried where they matter.
41 more nets whose release wiring lies within 0.126 um of a shape under the rule on M2 to M5 (an
all-pairs search as above) had their wiring removed and were routed with the 44 in the same
scratch stage (routing and splice only), once with each setting. This is a trial, not a layout of
the project:

=============================================  ================  ================
41 nets rerouted beside the rule's shapes      ``lef``           ``rule``
=============================================  ================  ================
Nets below the rule                            8                 0
Run below the rule                             0.434 um          0
Least spacing below the rule                   0.018 um          none
Router count at the end, without the rings     0                 0
Wire and vias of all 85 nets                   2,187 um, 1,702   2,189 um, 1,723
=============================================  ================  ================

With ``lef`` the router put eight of them at the LEF spacing beside ``clknet_0_core_clk``,
``clknet_0_pcie_clk`` and ``pcie_clk``, 0.018 um on M2 and M3 where the rule asks 0.036 um and
0.024 um on M4 and M5 where it asks 0.048 um. With ``rule`` none came closer than the rule, for
2 um more wire and 21 more vias.

``make clock-spacing-fault`` adds a 1 um wire to ``_08562_`` beside the first horizontal clock
wire under the rule (M6 of ``clknet_0_core_clk``), with the centre lines 0.064 um apart, and the
check fails on it:

::

    _08562_                                        1.032   0.032       0      0.018   0.018  _21265_ / clknet_0_core_clk
    CLOCK SPACING FAIL: 1 of 44 nets run 1.032 um below the clock rule (0 corners, 0 overlaps)

Not done or not checked
-----------------------

* Sign-off was not run again. The 1.3 layout did not change, and the ``rule`` scratch layout is
  byte-identical to it.
* ``make clock-spacing`` and ``make clock-spacing-fault`` ran in a copy of the repository on the
  same DEF, not in the build folder.
* The ring code has not met a point with its own extension or a rule wider than the LEF width,
  since this wiring has neither.
* Where the rings of a wire and of its via pad overlap, the merged ring can be wider than 0.025 um
  on M4 and M5, and then asks the LEF's wide-metal spacing of 0.072 um, more than the rule needs.
