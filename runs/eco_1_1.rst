==========================================
ECO for release 1.1: status map (r25)
==========================================

The port note now maps an NVMe completion with SCT 0 and SC 0x02 (Invalid Field in Command) to
virtio status 2 (UNSUPP), where release 1.0 gave 1 (IOERR). A controller answers a command that
uses a field or feature its namespace does not support that way, and the guest should see an
unsupported request rather than a device error. SC 0x02 under any other status code type stays an
I/O error. The RTL change is one term of the cycle-1 status map in ``completion_unit``:

::

    -      end else if (code_type == 3'd0 && code_status == 8'h01) begin
    +      end else if (code_type == 3'd0 && (code_status == 8'h01 || code_status == 8'h02)) begin

It is an ECO on the routed 1.0 database. The architecture does not change and the change
brings no hazard of its own, so the design review has no new row.

Model and bench first
=====================

The reference model and its unit test took the new row first. The new short case
``tests/cases/status.hex`` completes reads, writes and flushes with SC 0x02 under SCT 0, 1, 2 and 7,
with SC 0x01, 0x03 and 0x00 under SCT 0, and with SC 0x02 and the Do Not Retry bit set, in order and
then out of order. Regenerated from the model, the completion, translate and random cases changed
only in the expected status of their SC 0x02 completions.

The new bench ran on the 1.0 RTL before the RTL changed, at that time with the status case as a
thirteenth run (``signoff run --only bench``). Four runs failed, each only on SC 0x02 under SCT 0:

::

    FAIL  bench        13 of 17 items passed, 36 s
            fail run/test=translate: BENCH FAIL: [1042550] request 127: status byte 1, expected 2 (NVMe status 2)
            fail run/test=completion: BENCH FAIL: [507678] request 18: status byte 1, expected 2 (NVMe status 2)
            fail run/test=status: BENCH FAIL: [393142] request 2: status byte 1, expected 2 (NVMe status 2)
            fail run/test=random,seed=1: BENCH FAIL: [603310] request 29: status byte 1, expected 2 (NVMe status 2)

Sign-off allows twelve bench runs, so the status rows now also run at the end of the completion
run, and ``make status-run`` runs the short case with the simulator on ``rtl/`` and on the 1.0 RTL,
where it must fail. On the 1.1 RTL every bench run passes, and ``make status-run`` gives:

::

    status run on rtl/: BENCH PASS
    status run on the 1.0 RTL:
    BENCH FAIL: [393142] request 2: status byte 1, expected 2 (NVMe status 2)
    BENCH FAIL: [424278] request 9: status byte 1, expected 2 (NVMe status 4002)
    ...
    BENCH FAIL: 6 bench and 0 port errors

The start database
==================

The layout flow starts from the 1.0 netlist. ``make`` copies ``rtl/`` into the build folder, takes
``eco/status_map.patch`` back out of the copy, and synthesizes it. That netlist is byte-identical to
the one of release 1.0, and the stages that follow rebuilt the routed 1.0 database. Its final DEF has
the SHA-256 sum given in the release 1.0 record (``56c28f68...``), which ``make start-check`` holds.
Sign-off's ``frozen`` check takes that DEF as its start.

The ECO
=======

``eco/status_map.tcl``, run by the ECO stage ``flow/eco.tcl``, finds the two status registers
(``front_status[1:0]``) by name and walks back from their D pins through the netlist that synthesis
made of the changed RTL, to the registers that feed them. It copies those 12 gates into the routed
database. Where a gate with the same function and the same input nets already exists it is used
instead, and the hold buffer in front of ``front_status[1]`` stays. Gates left without a load are
removed, from the registers' D pins backwards. The stage then puts each new cell on the nearest run
of fill cells wide enough for it, within 8 rows of the middle of its pins, with every other cell
locked, fills the gaps again, and routes again the nets of the new cells and those that lost a pin.
The stage printed:

::

    eco: 12 gates in the new status logic
    eco: added u_completion.u_completion_unit.eco_status_1 (OA211x2_ASAP7_75t_R) near 134.37 68.76
    ...
    eco: added u_completion.u_completion_unit.eco_status_8 (AO32x1_ASAP7_75t_R) near 104.29 68.48
    eco: kept _50594_ (INVx4_ASAP7_75t_L) for _44222_
    eco: kept _51955_ (INVx1_ASAP7_75t_R) for _51892_
    eco: kept _50675_ (INVx1_ASAP7_75t_R) for _50562_
    eco: kept _50676_ (INVx1_ASAP7_75t_R) for _50563_
    eco: removed _51956_ (OAI22x1_ASAP7_75t_R)
    eco: removed _51958_ (AO32x1_ASAP7_75t_R)
    eco: removed _51954_ (AND5x1_ASAP7_75t_R)
    eco: removed _51957_ (INVx1_ASAP7_75t_R)
    eco: removed _51953_ (AND5x1_ASAP7_75t_R)
    eco: removed _51952_ (OA211x2_ASAP7_75t_R)
    eco: reconnected u_completion.u_completion_unit.front_status\[0\]$_DFFE_PP_/D: _30598_ -> u_completion.u_completion_unit.eco_status_net_6
    eco: reconnected hold9350/A: _30600_ -> u_completion.u_completion_unit.eco_status_net_8
    eco: placed u_completion.u_completion_unit.eco_status_1 at 134.676 68.850 MX
    ...
    eco: 28 fill cells taken out: FILLER_247_2434, ...
    eco: 28 nets routed again

The router finished the 28 nets with no violation. The eight added cells are the OA211, AND3,
AND5, OA211, INV, AO32, NAND2 and AO32 of the new map, and the four kept inverters are the ones of
the 1.0 netlist on ``front_work[1]``, ``stage_valid[1]`` and the two status registers.

Sign-off of the ECO layout
==========================

``make signoff SIGNOFF_FLAGS=--record`` on the ECO layout (working tree of 381690c) gave SIGNOFF
PASS, 30 checks passed, with ``frozen``, ``equiv`` and ``rtl`` run and passed:

::

    PASS  equiv        6 of 6 items passed, 212 s
    PASS  rtl          6 of 6 items passed, 284 s
    PASS  frozen       6 of 6 items passed, 288 s
            pass placement: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass clock_tree: 0 changes
            pass listed: 0 frozen.except names that match no change
            note: placement: frozen.except allows 6 changes
    figures: ... cells_added=8 cells_removed=6 cells_resized=0 cells_moved=0 nets_rerouted=34
    SIGNOFF PASS vblk_xlat: 30 passed; not applicable: antenna, levels, faults, record

A later commit (4be3c53) only moved a comment of the script, and the stage run again gave a DEF
with the same SHA-256.

``frozen.except`` names the six removed gates, with the reason. The 34 nets that ``frozen`` counts
as rerouted are the 28 that the stage routed again (20 of 1.0 and 8 new) and the 6 nets of the
removed gates, which are gone. A comparison of the two DEFs net by net found no other net whose
wiring changed. Fill cells are not counted: the stage took 28 out and put 24 back in the gaps.

``equiv`` proved the ECO netlist equal to the synthesis of the 1.1 RTL, and ``rtl`` proved it equal
to the 1.1 RTL, each for all 677 outputs, 20,175 registers and 969 macro inputs, with
``scan_en`` held at 0 and the scan outputs left out.

Before and after
================

=============================  ======================  ======================  ==================
Figure                         Release 1.0             ECO (r25)               Bar
=============================  ======================  ======================  ==================
setup, func SS / TT / FF       +97.9 / +372.8 /        +97.9 / +372.8 /        0
                               +433.7 ps               +433.8 ps
setup, shift SS / TT / FF      +556.4 / +727.6 /       +556.4 / +727.6 /       0
                               +820.4 ps               +820.4 ps
hold, SS / TT / FF (both       +26.2 / +22.4 /         +26.2 / +22.4 /         6 ps (goal)
modes)                         +9.6 ps                 +9.6 ps
static drop                    1.065% (7.45 mV)        1.065% (7.45 mV)        1.5% (goal)
die area                       34,631.8 um2            34,631.8 um2            34,632 um2 (goal)
placed instances               49,486                  49,488
cell area                      10,441.2 um2            10,441.3 um2
power, workload at TT          51.985 mW               51.985 mW               estimate
wire length                    583,499 um              583,752 um
stock DRC markers              40,463 (74 windows)     40,471 (74 windows)     not judged
M7 stripes free                1,187 of 3,560 tracks   1,187 of 3,560 tracks   a third
SLVT cells                     0                       0                       0
cycles per request             3.405                   3.405                   4
used-ring latency              7 cycles                7 cycles                8 cycles
coverage, lines / branches     99.8% / 99.8%           99.8% / 99.8%           90%
mutants caught                 28 of 30, 19 of 20      28 of 30, 19 of 20      85% and 70%
=============================  ======================  ======================  ==================

The new logic sits off the critical paths: the worst setup path through a new gate keeps 587 ps at
SS (``front_work[1]`` to ``front_status[1]``), and the worst setup and hold of the block are those
of release 1.0. The mutant draw is the same as in release 1.0, with the same survivors (6, 29 and
93, of which 29 is proved equal to the RTL). The own checks and the hand-off checks passed, and on the same layout ``make own-checks-faults``
and ``make handoff-check-faults`` saw the own checks refuse all 11 of their planted faults, the new
start check's among them, and the hand-off checks all 7 of theirs. The LEF
and the pin order are byte-identical to 1.0's, and the three timing views were renewed.

Views
=====

``make handoff`` rebuilt every view from the ECO database. The abstract and the pin order are
byte-identical to the ones committed at release 1.0, and ``views/`` has no commit that touches them
since 1c402f9:

::

    d0efe46bd210b2bd31f9d8529f109af458f3784d0c7ae09ad9338568e92655d0  views/vblk_xlat.lef (1c402f9)
    d0efe46bd210b2bd31f9d8529f109af458f3784d0c7ae09ad9338568e92655d0  build/handoff/vblk_xlat.lef (r25)
    19b1f0e7eef58b5337e585adb80454e8a941875908d1c4fef48ba831828f94aa  views/vblk_xlat_pins.txt (1c402f9)
    19b1f0e7eef58b5337e585adb80454e8a941875908d1c4fef48ba831828f94aa  build/handoff/vblk_xlat_pins.txt (r25)

The three timing views moved and were renewed in ``views/``: the area grows by 0.146 um2, and no
table value moves by more than 0.78 ps at SS, 0.55 ps at TT or 0.41 ps at FF. Sign-off's rebuilt
check holds all five committed views equal to the built ones, and the hand-off checks passed on
every view. ``MANIFEST.txt`` names release 1.1.

What was not checked
====================

* DRC ran on the same sample of 74 windows as in release 1.0. Markers of the cell classes, which
  lie all over a sampled window, lie within 3 um of four of the new cells and of none of the other
  four, so about half of the new cells were in the sample. The rest were seen only by the router's
  own check, which found no violation. In the sample the ECO added 8 markers of stock classes:
  ``M4.S.5`` rose from 923 to 927 (two of them on ``eco_status_8``), ``V5.M6.AUX.2`` from 5,788 to
  5,794, and ``M5.S.5`` fell from 194 to 192.
* The stage places a new cell only on fill cells within 8 rows of its pins. It was written for
  this change and has run on this one only.
* A metal-only change, as after the chip's base layers, is not possible: the block has no spare
  cells.
* The figures that rest on the typical-only SRAM views (SRAM pin timing, power, drop) stay
  estimates.
