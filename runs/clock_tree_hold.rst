=======================================
Clock tree and hold repair (r01 to r04)
=======================================

The first tree stage built both trees and then repaired setup and hold at the slow and the fast
corner. Hold repair stopped at its cap of 10,107 buffers, a fifth of the design, with ends still
failing. The stage also stopped on its endpoint check, because after the tree the timer lists the
64 bits of ``cqe_tdata`` and ``prp_araddr`` that the logic never reads as unconstrained. The check
now passes an input that has no load.

Before repair, 1,504 ends failed hold at the fast corner: 900 SRAM inputs, 305 scan inputs and 299
port registers. The worst was an input of the SQ buffer:

::

    153.3 ^ clkbuf_leaf_8__20350_/Y (BUFx12_ASAP7_75t_L)
    156.2 ^ u_sq_buffer.stage_entry[506]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    ...
    193.4 ^ clkbuf_leaf_103_core_clk/Y (BUFx8_ASAP7_75t_L)
    263.6 ^ u_sq_buffer.u_high_bank.u_macro/clk (fakeram7_64x256)
     50.0   library hold time
   -104.5   slack (VIOLATED)

The SRAMs had been hung on the nearest leaf net of the register tree, and for the SQ buffer and the
context store that leaf was 40 to 57 um away. The SRAM clock pin loads 25 fF, so the wire took 70 ps
and the slew 160 ps. Each SRAM now gets its own ``BUFx8`` at the pin. A first try fed it from the
net above the nearest leaf (r02), which still clocked the SQ banks about 55 ps after the flops that
feed them. The flow now tries each net on the way up to the root and keeps the one that brings the
SRAM clock nearest to 10 ps before the mean flop arrival at the fast corner (r04). The seven SRAMs
then arrive between 157 and 172 ps against a mean of 166 ps.

Swapping the 185 clock gates from RVT to LVT (r03) left the figures within the noise. It stays,
because the tree is balanced at SS and the whole clock path now has one threshold voltage. A sample
of flops at the fast corner read 162 to 171 ps behind gates and 165 to 171 ps without.

============  =========  ===============  ============  ============  ==========
Run           Hold WNS   Hold TNS before  Failing ends  Hold buffers  Instances
              before     repair (ps)      before
              repair
============  =========  ===============  ============  ============  ==========
r01           -104.5                      1,504         10,107 (cap)
r02           -61.1      -42,751.8        1,454         10,067        55,616
r03           -57.9      -37,507.6        1,679         10,171        56,156
r04           -30.7      -8,973.3         1,223         8,191         54,338
============  =========  ===============  ============  ============  ==========

With r04's tree, the margin and the cells that hold repair may use were tried on copies of the
placed database:

=====================================  ============  ==========
Hold repair                            Hold buffers  Instances
=====================================  ============  ==========
margin 5 ps, buffers                   8,191         54,338
margin 2 ps, buffers                   6,656         52,803
margin 5 ps, buffers and HB cells      7,124         53,271
margin 2 ps, buffers and HB cells      5,554         51,701
=====================================  ============  ==========

Most of the extra ends at 5 ps were scan paths between neighbouring flops (2,931 ends below 5 ps
against 584 below 0 ps). The flow took the HB delay cells for hold. The margin was settled later,
on the routed runs (see *Hold padding and margin at global route*). Setup met at both corners in
every run. No layout picture was kept of these runs, since the tree stage left the placement as
it was.
