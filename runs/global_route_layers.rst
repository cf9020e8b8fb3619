=========================================
Global route layer adjustments (r05, r06)
=========================================

The first global route used an adjustment of 0.5 on M2, which gives up half its room to pin access
under the rails, and 0.25 on M3 to M7. It ended with 28 gcell edges over capacity:

::

    M6              522921        187603           35.88%             1 /  0 / 21
    Total          3681214        897879           24.39%             3 /  2 / 28
    [INFO GRT-9011] Tightest area (147.1, 109.4) (149.3, 111.7) um: 102% of what detailed routing can fill

Every overflowed edge was horizontal and lay in the gcell column at x = 147.1 to 148.2 um, which is
the west edge of the east SQ bank. Its 520 signal pins on M4 leave west into the 12 um channel,
6.3 in every 0.57 um gcell row, and the wires that pass over the bank can use only M6. M4 and M6
were a third full elsewhere, so their adjustment went to 0.10. One vertical M3 edge at the south
mouth of the channel then stayed one track over. Setting M3 to 0.15 did not move it, and the router
reports it within the real tracks (GRT-9010: "all have free tracks").

=====================  ========  ===========  ===========
Run                    Overflow  Usage M4     Usage M6
                       edges
=====================  ========  ===========  ===========
r05, 0.25 above M2     28        33.2%        35.9%
r05b, M4 and M6 0.10   1         29.3%        27.7%
r06, M3 0.15           1         29.3%        27.7%
=====================  ========  ===========  ===========

r06 was the first routed run. Detailed routing ended with no violation after the 4th iteration
(4,072, 914, 388, 66, 43 markers, then 0) in 12 s on 8 threads, with 516,545 um of wire. After fill
and extraction it met setup by 114.0 ps at SS and hold by 3.7 ps at FF.

The remaining overflowed edge is open. It is one track at the corner of the SQ channel, and
detailed routing cleared the area without markers.
