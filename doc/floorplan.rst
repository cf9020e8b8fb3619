====================================
vblk_xlat floorplan, grid and timing
====================================

The block is one flat core, wide from west to east, because requests enter on the west edge and
leave on the east edge. The descriptor and NoC ports sit on the west edge, the NVMe side ports on
the east edge, and the seven SRAMs stand along the north and south edges of the centre and east
half, so that a macro-free band through the middle carries the wide buses. All pcie_clk logic and
the four clock crossings live in a strip along the east edge.

Outline
=======

The core was sized from the synthesized netlist at RTL freeze. The area counts every
standard cell at the size it has after the scan swap (each ``DFFHQN`` flop at the size of its
``SDFH`` twin) plus the seven macros, and that sum is 52% of the core:

* macros: 4 x (16.72 x 42.0) + 16.72 x 84.0 + 2 x (33.25 x 46.8) = 7,325.6 um2
* core area = (cell area + 7,325.6 um2) / 0.52
* core width = sqrt(1.5 x core area), core height = width / 1.5, rounded up to whole sites
  (0.054 um) and rows (0.270 um)
* die = core plus 2.16 um at the north and south and 3.24 um at the west and east, for the edge
  pins and the ends of the straps, so that the die keeps the core's 3:2

The frozen netlist at 22 queues has 9,654 um2 of cells after the scan swap, so the core is
(9,654 + 7,326) / 0.52 = 32,654 um2 at 4,099 sites by 547 rows, 221.3 x 147.7 um, in a die of
227.8 x 152.0 um. The floorplan script holds these numbers, and the floorplan step writes the
utilization that the netlist of the day gives to ``build/flow/outline.txt``.

Macro rows
==========

The SRAM pins are all on the left edge on M4, so each macro is turned so that its pins face the
logic that uses them. Pairs face a shared pin channel: the west macro of a pair is mirrored (``MY``)
and looks east, the east one is upright (``R0``) and looks west. Every macro is found by its master
name and by the instance path of its unit (``u_request``, ``u_sq_buffer``, ``u_prp_pool``), with
banks in name order from west to east.

=================  ===================  ===========  ======================  =============================
Row                Macros               Edge         Orientations            Width
=================  ===================  ===========  ======================  =============================
PRP pool           4 x fakeram_256x64   south        MY, R0, MY, R0          4 x 16.72 + 2 x 10 = 86.9 um
SQ buffer          2 x fakeram7_64x256  north        MY, R0                  2 x 33.25 + 12 = 78.5 um
Context SRAM       1 x fakeram_256x128  north        R0 (pins west)          16.72 um
=================  ===================  ===========  ======================  =============================

Both rows end 40 um short of the east core edge, where the pcie_clk strip begins. PRP banks 1 and
2 stand back to back without a gap. The context SRAM is placed at the middle of the core, but never
east of the west end of either row, so that it does not narrow the band. In the frozen die it
stands at x = 80.9 to 97.7 um, just west of the PRP row (which starts at 97.7 um), with its pins
toward the completion pipeline.

The channels were sized from the pin count and the vertical tracks. A PRP channel holds 2 x 139
pins. In 10 um it has 277 M3 tracks and 208 M5 tracks, less the M5 straps, so the pins use about
60% of them. An SQ channel holds 2 x 520 pins. Its 12 um give about 580 vertical tracks, and the
rest of the wires leave on M6, which crosses the macros (they block M1 to M4 only).

The band between the rows is the core height less both macro heights: 142.4 - 42.0 - 46.8 = 53.6 um
for the estimated core, and 147.7 - 42.0 - 46.8 = 58.9 um for the frozen one. It carries the 512-bit entry, the 256-bit list write and the completion
fields on M2, M4 and M6.

Keep-outs
---------

* Rows are cut 2 um around every macro, so no cell stands in the halo.
* Each pin channel has a soft placement blockage. Global placement leaves the channels empty, and
  the hold and repair buffers at the SRAM pins can still go there.
* Taps are placed every 20 um in each row, and every row piece ends in a tap, so cells in the short
  rows of a channel stay within the kit's 30 um of a tap.

Pins
====

Pins are placed by the flow, evenly over the whole core span of their edge, and alternate between
M4 and M6 on the west and east edges. North and south pins are on M5.

=========  ======================================  =====  ============  ======================
Edge       Ports                                   Pins   Edge length   Pitch per layer
=========  ======================================  =====  ============  ======================
West       ``desc_`` (south), ``noc_`` (north)     415    142 um        0.68 um (14 M4 tracks)
East       ``prp_``, ``cqe_``, ``sqe_``            761    142 um        0.37 um (7.8 M4 tracks)
North      clocks and resets                       4      214 um
South      ``scan_in``, ``scan_out``, ``scan_en``  33     214 um
=========  ======================================  =====  ============  ======================

On the east edge the PRP ports are placed in the south part by the pool, the completion port in
the middle where the band runs west, and the submission port in the north part by the SQ buffer.
``core_clk`` enters above the middle of the core_clk region and ``pcie_clk`` above the middle of
the east strip, each beside its reset.

Routing layers
==============

Signals use M2 to M7 (``set_routing_layers -signal M2-M7``). M1 holds only cell pins and rails, and
M8 and M9 only supply.

A third of the M7 tracks is kept free for the chip by routing blockages that run the full die
height. The blockages repeat every 336 M7 tracks (21.504 um) and each covers 112 tracks
(7.168 um), starting at the west die edge. A part period at the east end is blocked for a third of
its width. No M7 supply strap stands in a blocked stripe.

Power grid
==========

=====  ===========  ===============  ==========================================================
Layer  Width (um)   Pitch (um)       Use
=====  ===========  ===============  ==========================================================
M1     0.018        0.27 (rows)      cell rails
M2     0.018        0.27 (rows)      cell rails
M5     0.12         5.4 per pair     vertical straps, also dropping vias onto the SRAM M4 rails
M6     0.288        5.4 per pair     horizontal straps
M7     0.544        21.504 per pair  only in the free two thirds of each reservation period
M8     1.6          5.4 per pair     horizontal mesh, each strap beside the M6 strap of its net
M9     1.6          21.504 per pair  vertical mesh, the block's supply pins
=====  ===========  ===============  ==========================================================

The first M7 strap of a period stands 4 um into the free part and its partner 3 um after it, and
the M9 straps lie over them. Vias between M6 and M7 use a cut pitch of 0.34 x 0.08 um and those
between M8 and M9 0.114 um, to keep the deck's via spacing.

The deck asks each V1 to V7 cut to be exactly as wide as the wire above it, across that wire. A
single cut under a supply strap can never meet that, and stock grids break the rule in the same way,
so sign-off counts these markers as a stock class without judging them. The kit's M1 to M6 grid is
the stock one, and its markers come with it. The arrays between M6 and M7 and between M7 and M8 are
the block's own. At full size they held 6 and 147 cuts per crossing, and V7 alone gave 17,311
markers in the sampled windows. They are kept to 2 and 4 cuts, which is still far more than the
current through a crossing needs (see the drop below). The kit's RC setting gives M8 and M9 no
resistance, so the flow sets 8.4e-3 and 8.9e-3 ohm per square from the extraction rules for its
own estimates. Sign-off takes 0.401 ohm per square for both from the technology LEF when it
computes the drop.

M8 has the pitch of M6, and each M8 strap lies 0.36 um beside the M6 strap of its net. The SRAMs
draw most of the block's current, and it can rise to M8 only through the M7 straps. With M8 at a
21.6 um pitch it ran up to 10 um along them, and the static drop at the PRP banks was 10.5 mV (1.50%).
At 5.4 um it is 7.2 mV (1.02%), with the M9 pins unchanged.

Scan
====

Every plain flop is replaced by its ``SDFH`` scan twin right after the floorplan. ``SDFH`` has only
``QN``, so each stage of a chain inverts. Every flop of the design has a synchronous reset or none,
so every one has a scan twin, the synchronizers included.

After the first global placement the flops are stitched into 16 chains. Chains 0 to 13 take the
core_clk flops and chains 14 and 15 the pcie_clk flops, so no chain mixes clocks. Each clock's
flops are cut into slices of equal count from west to east. Within a slice the path runs north
through the west half and back south through the east half, so that the chain starts and ends near
its pins on the south edge. The flops behind one clock gate are then taken one after another, in
the order in which the path meets them, and the gates follow each other by the mean position of
their flops on the path. Flops of one gate share a branch of the clock tree, so most steps of a
chain see little skew. Ordering by location alone cost about 3,500 more hold buffers, nearly all of
them on ``SI`` pins. A flop that takes data from a flop of the other clock (a synchronizer's first
stage or a crossing's read register) never ends a chain.

Each ``scan_in`` and ``scan_out`` pin has its own ``BUFx4`` next to it. These buffers are marked
dont_touch, because timing-driven placement otherwise removes the input buffers as needless. Their
nets stay free, so hold repair can add delay behind them. ``scan_en`` drives a tree of buffers built
by location, at most 24 loads a net, which repair does not rebuild. Timing-driven placement may
already have driven ``scan_en`` through buffers or pairs of inverters, and the stitching stage
takes both out before it builds the tree. It stops if any enable pin would end up inverted. The
tree's nets carry the suffix ``_net``, since a netlist reader refuses a cell and a net of the same
name. The final stage stops on any such pair.

Spare cells
===========

The base layout carries spare cells, so that a late functional fix can be made in metal alone once
the chip's base masks are out. They stand in 51 clusters spread over the standard-cell area. Each
cluster holds the same 18 spares and its own tie-high and tie-low cell:

=========  =========================  =====  ==================================================
Kind       Cell                       Count  Typical use in a fix
=========  =========================  =====  ==================================================
inv        ``INVx2_ASAP7_75t_R``      2      a polarity, the select of a mux
buf        ``BUFx2_ASAP7_75t_R``      2      a long fix wire, a hold delay
nand2      ``NAND2x1_ASAP7_75t_R``    2      a decode term, an enable
nor2       ``NOR2x1_ASAP7_75t_R``     2      a decode term, an enable
nand3      ``NAND3x1_ASAP7_75t_R``    1      a three-bit decode or compare
nor3       ``NOR3x1_ASAP7_75t_R``     1      a three-bit decode or compare
aoi21      ``AOI21x1_ASAP7_75t_R``    1      an enable or a clear added to a term
oai21      ``OAI21x1_ASAP7_75t_R``    1      an enable or a clear added to a term
aoi22      ``AOI22x1_ASAP7_75t_R``    1      two decoded terms merged
oai22      ``OAI22x1_ASAP7_75t_R``    1      two decoded terms merged
xor2       ``XOR2x1_ASAP7_75t_R``     1      a counter or pointer compare, a parity
ao22       ``AO22x1_ASAP7_75t_R``     1      a two-way mux with an inverter on the select
flop       ``SDFHx1_ASAP7_75t_R``     2      a retimed bit, a sticky status or mask bit
=========  =========================  =====  ==================================================

The mix follows the changes that this block is most likely to need late: a row of the status map
or an opcode decode (the NAND, NOR, AOI and OAI terms), a compare of a counter or a ring pointer
(the XOR with a NAND or NOR tree), a new enable or clear on an existing register (NAND2, AOI21 and
OAI21), a mux (AO22 and an inverter) and a retimed or held bit (the flops). Inverters and buffers
come twice, since nearly every fix needs one. All spares are RVT at the smallest drive that still
moves the fix wire below. No LVT is used, because a spare's leakage is paid in every copy of the
block and the fix path can be sized with the buffers instead.

The flops are ``SDFHx1``, the scan flop that every register of the design becomes after the swap.
Their ``D``, ``SI`` and ``SE`` pins are tied low, so they load a constant 0 on every edge. They hold
no state that the function reads, so they are left out of the scan chains, and a fix that turns one
into a register makes that bit non-scan. The 16 chains are stitched as before and skip every spare.
Each spare flop's ``CLK`` joins the root net of the clock that most flops within a pitch of the
cluster have (48 clusters on core_clk, the 3 in the east strip on pcie_clk). The tree builder then
gives them leaves like any other register.

Wiring
------

Every spare input except a flop's clock is tied to its cluster's tie-low cell, and every output is
left open. The tie-high cell stands by for a fix that needs a 1. A metal fix therefore cuts one
short wire at each input it uses and routes the new nets. The spare gates, the tie cells and the
two tie nets of each cluster are ``dont_touch``, so repair neither resizes them nor buffers the tie
nets (the tree stage buffers the design's own tie cells where they have many loads, and reports the
51 spare ties as left alone). The spare flops must stay free while the tree is built, because the
tree builder stops on a ``dont_touch`` sink, and take ``dont_touch`` right after it.

Count and spread
----------------

Every functional standard cell must lie within 30 um (Manhattan, centre to centre) of a full
cluster. A fix that uses a spare at that distance adds about 60 um of wire, 30 um on each side of
the spare, or about 5 fF each at the kit's 0.17 fF/um. At SS, 5 fF costs an x1 spare about 33 ps
and a typical x2 driver of the design about 17 ps, and the wire's own RC adds a few ps. With the
spare's own delay (about 30 ps) a one-gate fix at the limit costs about 80 ps, which fits inside the
90 ps to which the slowest paths are sized on the extracted routes. Halving the distance would
need four times the clusters (about 7% of the instances).

The spare stage (``flow/spares.tcl``) finds the core rows, the macros with their 2 um halo, the pin
channels, the reserved M7 stripes and the units by query, and places clusters as follows:

* A lattice of 9 by 6 points covers the core at a pitch of 24.6 um, the limit less 5 um. The 5 um
  are kept for the cells that stitching, the tree and repair move or add after the spares are
  placed.
* A point in a macro's halo moves to the nearest free place in the rows within half a pitch, or is
  dropped, which leaves 47 lattice sites. The lattice stays out of the pin channels.
* Coverage is judged on points along every fifth row, not on the cells of the day, so that buffers
  added later, in the channels too, still find a cluster. The farthest uncovered point and the
  uncovered points within a pitch of it get a cluster at the free place nearest to their mean,
  until every point is within a pitch. This adds 4 clusters, two in the SQ channel and one in each
  PRP channel.

This gives 51 clusters, 918 spares and 102 tie cells. At global placement the farthest row point
lies 24.8 um from a cluster. The spare check measures the final layout (*vblk_xlat checks beside
sign-off*). No unit gets extra clusters, since the lattice already puts at least four inside the
area of each large unit, the control logic of the completion unit along the west edge included.

The stage runs after global placement (``5_spares``, before scan stitching). Each cluster is laid
out in four rows at its site, about 2.5 um wide, and legalized with the design. The spares are
then held ``FIRM`` (``FIXED`` in the DEF), so the incremental placement after stitching and every
later legalization leave them where they are.

Spares are not part of the function and are counted apart. The base layout of release 1.2 holds
49,146 functional standard cells, 918 spares and 102 spare tie cells (131.6 um2, 1.2% of the cell
area). The size target of about 50,000 instances is judged on the functional count, and the spares
are 1.9% of it. The Vt census counts the spares with the rest. The spare check finds the farthest
functional cell 25.2 um from a full cluster. Release 1.3 used 22 of the spares, which the check
takes from ``eco/spares_used.txt``.

Legalization keeps the lattice clusters within about 3 by 1.5 um. In the pin channels, where the
rows are short, it spread each cluster over up to 7 by 6 um.

Clock trees
===========

Both clock pins are on the north edge above their registers, and each clock gets one tree from its
pin. The trees are built after placement, once slew and load have been repaired.

==========================  ===================  ===================
Item                        core_clk             pcie_clk
==========================  ===================  ===================
Sinks (flops and gates)     about 18,700         about 1,560
Of them spare flops         96                   6
Tree buffers                about 1,230          about 190
Insertion delay at SS       291 to 314 ps        250 to 253 ps
Tree skew at SS             22.5 ps              3.0 ps
Skew bound (``-max_skew``)  25 ps                25 ps
==========================  ===================  ===================

The figures are the tree builder's own for the base layout of release 1.2. In release 1.1 the
pcie_clk tree had 228 to 231 ps of insertion delay. The tree now also reaches the six spare flops
in the east strip, and its insertion delay rose by about 20 ps. The rise is one more buffer level
above the clock gates: the tree builder adds a level when its root net's sinks cross a step near
130 to 136, and the six spare flops took the sinks from 130 to 136. Taking six functional flops off
instead gave the shorter tree too, and the spares add less than 2 fF to any leaf net. The 1 GHz
grade's tree has five stages and 210 to 221 ps at SS (*Clock trees of the two grades*).

* The tree is made of LVT buffers (``BUFx4``, ``BUFx8``, ``BUFx12``, with a ``BUFx12`` root) and
  clock wires are estimated on M5, where the trunks run. At about 315 ps of insertion, the 5%
  derate on the unshared part of two clock paths costs at most 2 x 0.05 x 315 = 32 ps, and less
  for neighbours that share most of their tree.
* The 185 clock gates of the RTL are swapped to their LVT twins before the tree, so the whole clock
  path has one threshold voltage and a tree balanced at SS stays balanced at FF.
* Clock nets route on M4 to M7. Only the root nets get a non-default rule.
* The builder's own skew is the 25 ps bound. By the timer, with derates and both edges, the
  registers of core_clk lie within about 62 ps of each other.

SRAM clocks
-----------

The seven SRAM clock pins are taken off their nets before the tree is built, because the builder
would otherwise put them on a macro tree of their own. Afterwards each SRAM gets a ``BUFx8`` of its
own at its clock pin. The pin loads about 25 fF, as much as fifty flops, so it must not hang at the
end of a leaf net. The buffer is fed from a net on the way from the root to the nearest leaf
buffer.

The SRAMs ask for 50 ps of hold on every input at every corner, because their only view is
typical. The flops that launch into them often sit behind a clock gate of their own, and such a
branch can arrive 25 ps before the mean of the tree. The net is therefore chosen by the hold slack
at the SRAM's own inputs at the fast corner: the latest net on the way up that leaves at least
25 ps there before any repair. The earlier clock also shortens the read paths, and the input paths
pay for it in setup: the worst of them keeps 301 ps at SS in the base layout of release 1.2 (the SQ
banks' chip enable, timed on sign-off's SS extraction). Choosing by the mean arrival instead clocked the SQ banks 15 ps
after their staging flops (``u_sq_buffer.stage_entry``), and left them 1.9 ps of hold at sign-off.

Hold repair
-----------

Hold is repaired at the slow and the fast corner together, with a margin of 4 ps after the tree
and 12 ps at global route. Only ends below the margin are repaired. The kit's ``HB`` delay cells,
barred elsewhere with the other fractional drives, may be used for hold.

The block keeps at least 6 ps of hold at sign-off in both modes and at every corner. The chip times
the four copies flat, with its own clock arrival and slew at the block's clock ports in place of
the block's constraints. Flat timing of a hardened ASAP7 block of this size is known to read hold
inside the block 4 to 6 ps worse than the block timed alone, so 6 ps covers the worst of that. The route after the repair at global route takes up to 8 ps from short paths between
leaves of the tree, so a last repair runs on the extracted routes (``flow/route_repair.tcl``): every
end below 10 ps gets a delay cell, the touched nets are routed again and nothing else moves. The
router's extraction agrees with sign-off's to about 1 ps at these ends. A margin of 20 ps at
global route instead reached the same goal with 3,245 more buffers.

The same stage first sizes the cells of every path below 90 ps of setup at SS. The repairs before
routing work from estimates, and the slowest paths (the tag search and the LBA shift in the
translator) end wherever their last estimate left them, 60 to 90 ps from one run to the next. On
the extracted routes about 75 cells change, most of them to LVT, and no cell is added.

The layout stages read ``constraints/layout.sdc``. It reads the functional constraints and then
leaves ``scan_en`` free, so that one repair covers the functional paths and the shift paths
together. With ``scan_en`` held at 0 the flow never timed hold from the ``scan_in`` pins, and
sign-off found 16 of them failing in shift mode. The scan ports get the shift mode's hold checks
against the clock of their chain and keep the functional bound of one core period for setup.
``scan_en`` itself is bounded to one core period without a hold check, since it is constant in
both signed-off modes.

Sign-off measures the port budgets from the clock arrival of its own extraction, which lay a few ps
earlier than the flow's, and a port path that the flow repaired to 8 ps missed by 0.7 ps at FF.
Every input is therefore taken 10 ps early at its minimum in the layout constraints.

After the tree, the flow sets ``clock_tree_built`` and reads the constraints again, so the port
budgets count from the mean clock arrival at the registers before any timing repair.

Routing
=======

Signals route on M2 to M7 and clocks on M4 to M7. M1 holds only cell pins and rails, and M8 and M9
only supply. The M7 reservation is made of obstructions, so both routers see it.

The global router works on gcells of 0.57 um. A gcell row holds these tracks per layer, before the
adjustment that keeps room for detailed routing:

=====  =====  =========  ==========  ===========  =================
Layer  Dir.   Pitch um   Tracks per  Adjustment   Use after routing
                         gcell
=====  =====  =========  ==========  ===========  =================
M2     H      0.036      15.8        0.50         21%
M3     V      0.036      15.8        0.10         25%
M4     H      0.048      11.9        0.10         29%
M5     V      0.048      11.9        0.25         20%
M6     H      0.064      8.9         0.10         27%
M7     V      0.064      8.9 (5.9    0.25         19%
                         free)
=====  =====  =========  ==========  ===========  =================

M2 gives up half its room to pin access under the rails. The tightest place is the west edge of
the east SQ bank. Its 520 signal pins on M4 stand over 46.8 um, 6.3 in every gcell row, and they
all leave west into the 12 um channel. The wires that pass over the bank can use M6 alone, since
the macros block M1 to M4. With 0.25 on M4 and M6, 28 gcell edges overflowed there, 21 of them on
M6. M4 and M6 are about a third full elsewhere, so they keep 90% of their room (10.7 M4 and 8.0 M6
tracks a row). M3 is a quarter full and keeps 90%.

Repair on the global routes runs for setup, hold and slew. The repaired cells are legalized and the
whole design is routed again with the congestion iterations before detailed routing, which runs on
8 threads. An incremental route of the repaired nets left one gcell edge by the SQ channel over
its adjusted capacity, which the full route clears in about a second.

Fill and final views
====================

Every row is filled with ``FILLER`` and ``FILLERxp5`` cells of both flavours, and the taps stay.
Decaps are not used, since a decap placed after routing can break spacing to the wires above it.
The flow counts the empty sites afterwards and stops unless there are none. The final database and
DEF are written before extraction, which would drop the router's patches.

The GDS is streamed by KLayout from the final DEF with the platform's layer map. The kit's cell
layouts replace their LEF views and stay instances. The SRAMs have no layout in the kit and keep
their LEF abstracts. The block's pin shapes, which the DEF reader puts on the pin datatype (251)
alone, are copied to the drawn datatype (0) of their metal, so that the top's wires meet real
metal at the edge.

``make handoff`` writes the views for chip integration from the final database into
``build/handoff``: the GDS, an abstract LEF, the pin order (one line a pin, edge by edge), the
netlist without fill and taps, the SPEF extracted with the platform's rules, the constraints as
read after the tree, and a Liberty model for each of SS, TT and FF. Each model is written in a
run of its own with its corner alone, from the constraints without ``set_driving_cell``, which would
count the driver into every arc. The abstract blocks every layer that holds a shape, except M7,
where the obstruction leaves out each reserved stripe and one M7 spacing on either side of it, so
that the chip keeps the stripes' outer tracks. ``make views`` keeps the abstract, the pin order and
the three models in ``views/``, and ``make handoff-check`` reads every view back.

Changes to the final layout
---------------------------

Release 1.3 changed the routed base of release 1.2 in metal alone, and release 1.7 lays out every
configuration afresh, so the ECO stage is no longer part of the head's build. Its scripts stay in
the tree, and ``make eco`` builds it at release 1.6 (commit 58a0ba0), as follows. It runs the
scripts of ``ECO_SCRIPTS`` on the routed base, and only after the start check has held the base to
its release's sum. The scripts only reconnect pins: a new cell, or a
cell moved or resized, stops the stage. The nets that they list are routed again on M2 to M5 in a
scratch database read from the edited DEF, in which every other net is held as special wiring, so
the router moves no other wire. Their wiring is spliced into the edited DEF and encoded into the
edited database, which must write the spliced DEF back byte for byte. The stage then extracts the
result and reports the paths through the drivers of the changed nets. The result is ``10_eco``,
the final stage of releases 1.3 to 1.6 (section Changes in release 1.3 of *vblk_xlat integration
notes*).

Timing constraints
==================

``constraints/func.sdc`` and ``constraints/shift.sdc`` hold one mode each, and sign-off times
both. The layout stages read ``constraints/layout.sdc``, described under hold repair. Times are in
ps and loads in fF.

=======================  =================  ==============
Item                     func               shift
=======================  =================  ==============
core_clk period          1,111              10,000
pcie_clk period          2,000              10,000
Setup uncertainty        33.4 core, 60      300
                         pcie
Hold uncertainty         10                 10
``scan_en``              0                  1
Derates                  5% and 10% SRAM    5% and 10% SRAM
Port drive and load      BUFx4, 10 fF       BUFx4, 10 fF
=======================  =================  ==============

Derates are 5% early and late on cells and nets, and 10% on the SRAM cells, which have a typical
view only. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF.

The port budgets are counted from the mean clock arrival at the registers, by the sign-off procedure
``at_mean_arrival``. The flow sources the SDC again after the clock tree with ``clock_tree_built``
set, so that the budgets then refer to a real register.

====================  ==========  =================  ==================
Ports                 Clock       func in and out    shift in and out
====================  ==========  =================  ==================
``desc_``             core_clk    450                3,000
``noc_``              core_clk    500                3,000
``sqe_``, ``prp_``    pcie_clk    1,000              3,000
``cqe_``              pcie_clk    900                3,000
``scan_`` 0 to 13     core_clk    bounded, 1,111     3,000
``scan_`` 14 and 15   pcie_clk    bounded, 1,111     3,000
====================  ==========  =================  ==================

At 1,111 ps a core path keeps about 900 ps for logic after the scan flop's clock-to-output
(about 130 ps at SS with 5% derate) and setup (about 40 ps) and the uncertainty.

Every path between the two clocks is bounded by ``set_max_delay 1111 -ignore_clock_latency`` and
has no hold check, because each one ends in a two-flop synchronizer or in a FIFO word that is read
only after its Gray pointer has been synchronized. The reset pins get the same bound, since they are
asserted asynchronously and released through a synchronizer in their own domain. In func mode the
scan ports carry no data and have no budget of their own, so they are bounded in the same way. The
longest bound is 1,111 ps, the specification's limit for ``set_max_delay``.

Checks
======

The flow stops on an unconstrained endpoint or an unclocked register, on an SDC query that matches
nothing, on a macro that is missing, loose, off the grid, outside the core or overlapping another,
and on any cell supply pin that is not connected. ``make check-floorplan`` then holds the placed DEF
and the flow's settings to the targets above: the 3:2 core, utilization between 50% and 60%, the
macro rows and orientations, the band, the halos, the pin edges and layers, the signal layers, the
M7 reservation, every scan chain from ``scan_in`` to ``scan_out`` with one clock and no crossing
register at its end, and the ``scan_en`` tree. ``make check-floorplan-fault`` runs the same check on
a copy of the DEF with the context SRAM turned by 180 degrees and passes only if the check refuses it.

Compact derivative
==================

The compact derivative (``GRADE=compact``, level ``vblk_xlat_compact``) is the same netlist as the
900 MHz grade, with the same constraints and the same ports on the same edges in the same order, in
a die about a quarter smaller. The arrangement keeps what the full outline was built around:
requests enter on the west edge and leave on the east edge, the SRAMs stand along the north and
south edges with their pins facing the logic that uses them, and a strip along the east edge holds
the pcie_clk logic and the crossings. The settings that differ are kept in ``flow/outlines.tcl``
and chosen by ``FLOORPLAN``, which the Makefile sets from ``GRADE``.

Outline
-------

The core is sized as the full one, at 70% instead of 52%, and this time it counts the spare
cells with their ties (131.6 um2) as well:

* core area = (9,654 + 131.6 + 7,325.6) / 0.70 = 24,445 um2
* core width = sqrt(1.5 x 24,445) = 191.49 um, rounded up to 3,547 sites (191.538 um)
* core height = width / 1.5 = 127.66 um, rounded up to 473 rows (127.710 um)
* die = core plus the same margins (3.24 um west and east, 2.16 um north and south):
  198.018 x 132.030 um = 26,144 um2, against 34,632 um2 for the full die

The netlist at the head synthesizes to 9,657 um2 of cells after the scan swap, so the floorplan
stage reports 69.4% without the spares and 69.9% with them.

=============================  ===================  ===================
Item                           Full outline         Compact
=============================  ===================  ===================
Core, um                       221.346 x 147.690    191.538 x 127.710
Die, um                        227.826 x 152.010    198.018 x 132.030
Die area, um2                  34,632               26,144
Starting utilization           52% (no spares)      70% (with spares)
Row area after halos, um2      23,774               15,544
East strip                     40 um                32 um
=============================  ===================  ===================

Macros and the corridor
-----------------------

The macro rows keep their widths. The PRP row ends at the east strip as in the full outline. The
SQ row stands 8 um back from the strip, and its east bank is mirrored to face the strip. The
context SRAM moves west of the PRP row by a corridor.

=================  ===============================  =====================  ==============
Macro              x, um (die)                      y, um (die)            Orientation
=================  ===============================  =====================  ==============
PRP banks 0 to 3   75.87, 102.59, 119.31, 146.03    2.16 to 44.16          MY, R0, MY, R0
SQ banks 0 and 1   76.25, 121.50                    83.04 to 129.84        MY, MY
Context SRAM       47.14                            45.84 to 129.84        R0
=================  ===============================  =====================  ==============

The context SRAM is 84 um tall, two thirds of the compact core. Under it remain 41.7 um of rows,
less than the PRP row's 42 um plus its halo. Placed straight beside the PRP row, as in the full
outline, it would leave the region under it and the band between the rows touching only at a
corner, with no row through which cells or M2 and M4 wires could pass from the west half into the
band. It therefore stands 12 um west of the PRP row (``context_gap``). The corridor between them
has 8 um of rows after the halos over the full core height. North of the band it continues as the
12.4 um between the context SRAM and the SQ row.

The context SRAM keeps its pins on its west side, toward the completion pipeline and the NoC
port in the north-west. Its centre lies 52.3 um from the west core edge, inside the middle half of
the core that the floorplan check asks for.

The east strip is 32 um wide instead of 40. At the tree stage of the full layout the cells east of
the macro rows' halo take 2,585 um2, 44% of that strip's rows. The same cells fill 67% of the
compact strip's 3,835 um2, as much as the rest of the compact core.

The SQ egress crossing holds 2,048 flops, and all 512 bits of an entry come out of the SQ banks
toward it. In the full outline both banks face the channel between them, and the read data of
both crosses the east bank on M6 or runs around it through the band. The compact band is 20 um
lower, and the first trials (*Compact derivative of the 900 MHz block*) left the only global-route
overflow at the east bank's pin column and in the band below it, with read nets of both banks
among the sources. The east bank is therefore mirrored (``MY``) to face the strip, so that its own
read data goes straight to the egress flops and only bank 0's crosses it. The row also stands
8 um back from the strip, which gives the egress flops 40 um of strip (1,761 um2 of rows) beside
the east bank, as in the full outline.

The resulting regions and their rows are:

==============================  ============================  ===========
Region                          x, um (die)                   Rows, um2
==============================  ============================  ===========
West, full height               3.24 to 45.14                 5,347
Under the context SRAM          45.14 to 65.86                862
Corridor                        65.86 to 73.87                1,019
Band, channels, beside macros   73.87 to 164.75               4,483
East strip                      164.75 to 194.78              3,835
==============================  ============================  ===========

Band and channels
-----------------

The band between the rows falls from 58.9 um to 38.9 um (y = 44.16 to 83.04 um), 34.9 um of rows
after the halos. It still carries the 512-bit SQ entry toward the SQ channel, the 256-bit list
write toward the PRP channels and the completion fields from the east edge to the completion unit.
Across its 144 rows it has 864 M2 tracks (six a row between the rails), 810 M4 and 607 M6
tracks. The M6 straps take about 14% of M6, and the global router keeps half of M2 and a tenth of
M4 and M6 for pin access, which leaves about 432 M2, 729 M4 and 470 M6 tracks, 1,631 in all. The
three buses need about 900 (55%), and M6 also crosses both macro rows (656 tracks over the PRP row
and 731 over the SQ row), since the macros block M1 to M4 only.

The pin channels keep their widths, because the macros and their pins are unchanged: each PRP
channel holds 2 x 139 pins in 10 um, the SQ channel 2 x 521 pins in 12 um (the clock pins
included), with the soft placement blockages of the full outline.

Pins
----

Every port keeps its edge, its layer pattern and its place in the order along the edge. Pins are
spread over the core span of their edge as in the full outline, so the pitch shrinks with the edge:

=====  =====  ============  ==========================================
Edge   Pins   Edge length   Pitch per layer
=====  =====  ============  ==========================================
West   415    127.7 um      0.62 um (12.8 M4 or 9.6 M6 tracks)
East   761    127.7 um      0.34 um (7.0 M4 or 5.2 M6 tracks)
North  4      191.5 um
South  33     191.5 um
=====  =====  ============  ==========================================

``core_clk`` enters the north edge at x = 83.0 um, above the middle of the core_clk region and
over the west SQ bank, and ``pcie_clk`` at x = 178.8 um, above the middle of the strip. The
core_clk net runs down over the bank on M5, which the macro leaves free.

Placement
---------

The rows hold 15,544 um2, of which about 870 um2 lie in the soft-blocked pin channels, so 14,674 um2
are open to placement. The netlist with its port buffers and spares takes about 9,800 um2 at global
placement, 67% of the open rows, and the one-site padding on both sides of each cell (an average
cell is 13.5 sites wide) raises that to about 77%. Global placement therefore runs at a target
density of 0.85 instead of 0.55. The padding applies to global placement only. The legalization
after the tree and after each repair packs without it, because the tree, repair and hold buffers
add about 1,050 um2 in the full layout, which brings the open rows to about 74% at the end. The
east strip starts at 67% of its rows and is the region to watch in the density map.

Power grid, drop and M7
-----------------------

The grid keeps its layers, widths and pitches. M7 is reserved in the same way from the west die
edge, so the compact die has 9 whole periods of 21.504 um and a part period of 4.482 um (70 tracks)
at the east end, of which 24 tracks are blocked, the third rounded up. The M9 straps, the block's
supply pins, follow the M7 straps, 9 pairs instead of 10.

The block draws the same current in a die a quarter smaller, so the current per unit area and per
M7 to M8 via stack rises by 34,632 / 26,144 = 1.32, and each M9 pair carries 1.11 times as much.
Scaled with the area, the full layout's 1.07% becomes about 1.42%, against the block's goal of
1.5%. The SRAMs draw about half of the power through the same local grid as before, so the real
figure should lie below that. The drop is measured on the first routed trial, and if it exceeds
1.3% the grid gets more M7 and M9 straps in the block's own two thirds of M7 before any further
layout.

Clock trees
-----------

The breakdown in *Clock trees of the two grades* shows that cells carry 85% of the full layout's
core_clk insertion, and that every gated register sits two buffer levels below an ``ICGx1`` gate
that drives one ``BUFx12``. The compact tree therefore aims below the full layout's 294 to 345 ps
at SS by two changes, which scratch rebuilds of the full layout's tree showed to take about 30 ps
off the latest register and 36 ps off the mean:

* the 96 core_clk gates that clock 64 or more registers become ``ICGx8DC`` (LVT), which drive their
  leaves with one level less;
* the builder's skew bound is 30 ps instead of 25, which lets it balance with fewer levels.

The wider gates are 2.59 um wide instead of 0.97 um, and the looser bound applies to pcie_clk too.
The smaller core also shortens the net from the port to the root.

Spares and scan
---------------

The spare stage runs unchanged. Its lattice at a pitch of at most 24.6 um gives 8 by 6 points at
23.9 x 21.3 um in the compact core. Of them 28 lie in open rows, 10 move to a free place within
half a pitch and 10 fall under a macro and are dropped, so about 38 lattice clusters remain before
the stage adds its own for the points still farther than a pitch, as in the full outline. The pin
channels lie 37 to 52 um from the nearest lattice cluster, so these extra clusters fall in the
channels, one in each PRP channel and one or two in the SQ channel, where the full outline put
four as well. The spare area of the compact layout is therefore about 42 clusters' worth, less than
the 51 clusters (131.6 um2) that the outline counts. The 16
scan chains keep their ports and their slicing from west to east, with chains 14 and 15 in the
narrower strip.

PRP pool derivative
===================

The PRP pool derivative (``GRADE=prp256``, level ``vblk_xlat_prp256``) has the PRP pool in one
``fakeram7_256x256`` in place of the four ``fakeram_256x64`` banks (*vblk_xlat specification*,
section PRP pool derivative), with the 900 MHz constraints, the full die and the 900 MHz pins, so
that the chip can put it into the 900 MHz grade's slot. Its settings are the ``prp256`` entry of
``flow/outlines.tcl``.

Outline and macros
------------------

The die and core are those of the full outline (227.826 x 152.010 um, core 221.346 x 147.690 um,
32,691 um2). The macro area falls by 16 um2:

=====================  ==========================  ==========================
Item                   Four-bank pool              PRP pool derivative
=====================  ==========================  ==========================
Pool macros            4 x 16.72 x 42.0 um         1 x 33.25 x 84.0 um
Pool area, um2         2,809.0                     2,793.0
All macros, um2        7,325.6 (7 macros)          7,309.7 (4 macros)
Pool signal pins       4 x 139 = 556 on 168 um     523 on 84 um
Pool data pins         512 (64 + 64 per bank)      512 (256 + 256)
Pin pitch on the edge  0.288 um (6 M4 tracks)      0.144 um (3 M4 tracks)
=====================  ==========================  ==========================

The scan netlist of the derivative has 9,647 um2 of cells (the pool has three registers fewer
than the four-bank pool), so cells and macros take (9,647 + 7,310) / 32,691 = 51.9% of the core,
as in the full outline. The SQ banks' 521 signal pins stand at 0.048 um, one on every M4 track, so
the pool's edge is three times looser than an SQ bank's and needs no more room in front of it
than a bank's pins do.

Arrangement
-----------

The pool and the context SRAM are both 84 um tall. Stacked in one column they would need 168 um
plus halos in a 147.7 um core, so they stand in different columns: the context SRAM keeps its
place on the north edge at x = 80.89 to 97.61 um, and the pool stands on the south edge at the east
end of the macro area, x = 151.31 to 184.56 um, y = 2.16 to 86.16 um, under the east SQ bank.
Between them the core is free from the south edge up to the SQ row (100.8 um of core height) or to
the context SRAM (63.6 um).

=================  ===================  =====================  ============  ==================
Macro              x, um (die)          y, um (die)            Orientation   Pins face
=================  ===================  =====================  ============  ==================
PRP pool           151.31 to 184.56     2.16 to 86.16          MY            east, the strip
SQ bank 0          106.06 to 139.31     103.01 to 149.81       MY            east, SQ channel
SQ bank 1          151.31 to 184.56     103.01 to 149.81       MY            east, the strip
Context SRAM       80.89 to 97.61       65.81 to 149.81        R0            west
=================  ===================  =====================  ============  ==================

* **Pool.** All 523 pins are on one edge in M4. ``MY`` turns them east, straight at the strip,
  where ``rd_out`` writes the 4 x 257 flops of the read data crossing. ``R0`` would turn them west,
  toward the band. The M4 pin stubs run east, so each pin has three M4 tracks of its own out of the
  edge and the read data reaches the strip without a turn. The 256 write-data registers of the pool
  stand beside the same edge, and the list write reaches them from the PRP builder on M6 over the
  pool (the macro blocks M1 to M4 only, and M5 runs north to south) or through the band. The pool
  stands east of the SQ channel, so that channel's wires come down into the band and not onto the
  macro.
* **SQ banks.** With the pool under the east bank, the band there is 103.01 - 86.16 = 16.85 um
  (12.85 um of rows after the halos). The east bank is therefore mirrored to face the strip, as
  in the compact derivative, so that its own read data goes straight to the 2,048 egress flops and
  its pins are not in that narrow band. Only bank 0's read data crosses it, on M6 over the bank or
  through the band. The east bank's write side (bytes 32 to 63 of the entry) now also sits on the
  strip side and comes from the translator in the west across the same column.
* **No keep-out at the strip.** The pool and the east bank have no pin channel in front of their
  east edges, only the strip, and 1,044 wires leave those pins. A soft placement blockage of 10 um
  in front of each (``strip_keepout``, 1,308 um2 of the strip's rows) was tried. It gained 6 ps at
  global route, but its routed layout broke the slew limit on the top of the scan_en tree at
  sign-off (0.345 ns against 0.32 ns), because the tree's groups moved apart. Without it the
  layout routes with no router violation, so the setting stays at 0.
* **Context SRAM.** It stands 8.44 um west of SQ bank 0 (``context_gap`` 8.4), its place in the
  900 MHz grade, with its pins toward the completion pipeline.

Band and over-macro routing
---------------------------

West of the pool the band is the whole core below the SQ row, 100.8 um, and 63.6 um under the
context SRAM, instead of the 58.9 um between the PRP and SQ rows of the full outline. It carries
bytes 0 to 31 of the SQ entry to the SQ channel, bytes 32 to 63 and the 256-bit list write toward
the east edge, and the completion fields from the east edge to the completion unit.

Across the pool's column the west-to-east capacity is the 16.85 um gap plus M6 over the pool and
the east SQ bank:

================================  ==========  ==========  ==========
Part of the pool's column         M2 tracks   M4 tracks   M6 tracks
================================  ==========  ==========  ==========
Gap, 16.85 um (12.85 um of rows)  about 280   351         263
Over the pool, 84 um              0           0           1,312
Over the east SQ bank, 46.8 um    0           0           731
================================  ==========  ==========  ==========

The M6 straps take about 14% of M6, which leaves about 1,980 M6 tracks. Four buses cross the whole
column to the strip side:

========================================  ================
Bus across x = 151.31 to 184.56 um        Wires
========================================  ================
List write to the pool's registers        265
SQ bank 1 write side                      264
SQ bank 0 read data                       256
Completion fields                         32 to 128
Total                                     about 820 to 910
========================================  ================

That is 41 to 46% of the column's M6, twice the 20.6% of M6 that the full layout uses in its band,
and M6 over the east bank alone (about 630 tracks after straps) would be 83% full if bank 0's read
data and bank 1's write side both took it. The list write and the completion fields are expected
over the pool (about 1,130 M6 tracks after straps) and the SQ buses over the east bank and through
the gap (351 M4 and about 280 M2 tracks). All east-bound wires come down to M4 within a few
micrometres of x = 184.56 um, where the pool's 523 and the bank's 521 stubs also leave. Global-route
overflow and the congestion map over the column judge the count.

Pins, M7 and clock entry
------------------------

Every pin is the 900 MHz grade's, with the same edge, layer, place and order (the pin
compatibility hand-off check holds them to the committed 900 MHz views). The M7 reservation is the
full outline's, 10 periods of 21.504 um with 112 of each 336 tracks blocked, and the M9 pairs follow
the M7 straps as before. ``core_clk`` enters the north edge at x = 93.9 um, over the context SRAM's
east edge and above the middle of the core_clk region. The pool's clock pin is at the top of its
east edge (184.56, 85.87 um), 156.8 um from the entry along x and y, the farthest SRAM clock pin.

SRAM clock lead
---------------

The tree stage taps each SRAM's clock from the register tree by the hold slack at its own inputs
at FF (the latest tap that leaves 25 ps), as for the other macros. The pool's inputs are driven by
its own write registers and by the read slave's address register, both beside its edge, so the
lead that the rule picks should lie within the 110 ps that the 900 MHz grade's SRAMs take.

Power grid and drop
-------------------

The grid keeps its layers, widths and pitches, and the macro grid drops M5 vias onto the M4 rails
of every macro listed for the configuration. The sign-off counts 12 mW in the pool's footprint,
where the four banks had 4 x 3 mW in four footprints of the same total area, so the load per unit
area is unchanged (4.30 against 4.27 uW/um2). Each M5 pair over the pool is twice as long and
crosses twice as many M6 straps as one over a bank, so the current per M4 rail, per V4 and V5 cut
and per M5 span stays as it was. What changes is the current per M7 and M9 strap. Over the
four-bank row each net had four strap pairs, and over the pool it has two (x = 161.7 and 164.7 um in
period 7, 183.2 and 186.2 um in period 8), so each carries about 6 mW of the macro instead of 3 mW.
The full layout's drop is 1.065% (7.46 mV), which leaves 3.0 mV to the block's goal of 1.5%. The
sign-off's drop of the first routed layout decides. Above 1.5%, an M7 pair would be added over the
pool in the free part of period 7. No M9 strap can be added, because the M9 straps are the supply
pins, which the 900 MHz views fix.

Spares
------

The spare stage runs unchanged on the new macro outline. Lattice points under the pool move or are
dropped, and the stage adds clusters where a point is still farther than a pitch, as for the other
outlines; every functional cell stays within 30 um of a full cluster (own spare check).
