======================================
Static drop at the SRAMs (r17 to r18)
======================================

The whole sign-off at RTL freeze (r17) met the specification's 3% but missed the block's own goal
of 1.5%, which leaves the other half of the limit to the chip's grid:

::

    FAIL  goals        2 of 3 items passed, 0 s
            fail ir_drop_pct: 1.503 (at most 1.5)

The drop peaked at the PRP SRAMs on the south edge: 10.52 mV on VSS at bank 1 and 9.49 mV on VDD at
bank 2, with the SQ banks next at 7.5 mV. The SRAMs draw 45 of the block's 52 mW, about 25 times the
current density of the logic, and their current can reach M8 only through M7. With a third of the
M7 tracks reserved there is one M7 strap a net every 21.5 um, and M8 crossed those straps only every
21.6 um. The segment currents of the sign-off run put the worst path at about 3.1 mV in M6 running
sideways to an M7 strap, 2.4 mV along M7 to the nearest M8 strap, 2.0 mV in the M5 to M6 vias and
1.9 mV in the M6 to M7 vias.

M8 and M9 carry no signals, so a denser M8 costs no routing track. M8 now has the M6 pitch of
5.4 um, each strap 0.36 um beside the M6 strap of its net, and M1 to M7 and the M9 pins are
unchanged. On a copy of the project the drop fell to 7.17 mV (1.025%), but hold at FF then missed by
0.21 fs at the SQ SRAM data inputs (``u_sq_buffer.stage_entry[462]`` to ``wd_in[206]``). The hold
margin at global route went from 8 to 12 ps, which met hold by 1.95 ps there in the same trial and
added about 260 instances.

The whole sign-off run on r18 (commit acc7b21, ``signoff run signoff/vblk_xlat.toml --record``)
passed every check, its only failure being the pending row of the drop, which then had nothing
under it and was removed:

::

    PASS  ir           2 of 2 items passed, 823 s
    FAIL  goals        3 of 4 items passed, 0 s
            fail pending/ir_drop_pct: nothing fails under the pending row vblk_xlat:goals:ir_drop_pct: remove the row
    SIGNOFF FAIL vblk_xlat (not signed off): 27 passed; failed: goals

=====================  ==================  ==================
Figure                 r17, sign-off       r18, sign-off
=====================  ==================  ==================
static drop            1.503% (10.5 mV)    1.025% (7.2 mV)
setup, func SS         +74.9 ps            +82.5 ps
setup, shift SS        +550.4 ps           +569.0 ps
hold, FF               +0.14 ps            +1.95 ps
instances              50,010              50,269
power                  52.0 mW             52.0 mW
stock DRC markers      38,302              50,906
=====================  ==================  ==================

The stock DRC markers of rule V7.M8.AUX.2 rose from about 4,500 to 17,300 in the trial, with the
more numerous M7 to M8 via arrays; that rule is among those that stock blocks break and is not
judged. M8 now covers about 59% of the die instead of 15%, which the chip's team should know.
