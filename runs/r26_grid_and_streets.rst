r26 to r28: denser grid, wider streets, clean rebuild
=====================================================

Sign-off on r23 failed static IR drop at SRAM 3 (13.3% on VDD, 16.7% on VSS), the routed SRAM
clock lead was short at the two edge SRAMs (24.8 and 32.7 ps against 40), and ``make final`` from
a clean checkout stopped in the ECO with one M6 short at the foot of SRAM 2 (r24, r25).

Drop
----

The sign-off takes each SRAM's 4 mW at the macro's centre and feeds each net at its M9 pins. With
M7 to M9 at a 21.6 um pitch, SRAM 3 stood between two M7 straps, so its current had to leave
sideways through the thin M5 and M6 straps over the macro. ``make ir-estimate`` (a drop estimate
on the tree database, added for this) ranked four grids on the r26 tree database before any
layout run. The figures are in the Floorplan document, section Power grid. M7, M8 and M9 went to 10.8 um
and M5 to 5.4 um. Sign-off on r26 then read::

    FAIL  ir           2 of 3 items passed, 970 s
            fail pending/*: nothing fails under the pending row culantro_rpl:ir: remove the row

with 2.69% on VDD and 2.19% on VSS. The worst VDD point was the foot of street 2 at x = 75 um,
where the cell rails end at SRAM 2's halo 4.6 um from the next M5 strap. An M5 offset that puts a
strap within 2.7 um of every street edge took the estimate with r26's sign-off cell powers from
20.8 to 13.2 mV (VDD) and from 16.7 to 12.5 mV (VSS), at the same strap count, and is in r27.

Routing hot spot
----------------

The placement of r24 filled streets 2 and 3 from top to bottom, while the upper part of the wide
street stayed empty, and every global route overflowed on M6 around the foot of the SRAM 2 and
SRAM 3 pin edges. Five short runs to global route (r26a to r26e, 4 threads each, side by side)
compared the candidates, judged by the first global route's overflow:

=====  ====================================================  ==============  ========
run    floorplan                                             setup at place  overflow
=====  ====================================================  ==============  ========
r26a   denser grid, first pair positions                     -44.3 ps        264
r26b   streets 2 and 3 at 26 um, M6 band cut                 -8.5 ps         68
r26c   as r26b, 55% blockage over the foot of street 2       -17.2 ps        311
r26d   as r26b without the band cut                          -8.5 ps         15
r26e   street 2 at 30 um, street 3 at 26 um, no band cut     +18.8 ps        208
=====  ====================================================  ==============  ========

r26d was taken. The overflow that r26e moved to the middle of SRAM 2's pin edge was not studied
further. With the repair and second global route of the flow, r26 ended global routing with no
overflow, and the detailed route had no marker after 35 s (it had kept 3 after 18 minutes before).

SRAM clock lead
---------------

The tree now aims at 55 ps over the earliest launching register instead of 45. On the routed
block the clock check measures the lead over the mean of the launching flops, and in r26 every SRAM
led by 59.6 ps or more at FF.

Runs
----

====  ==========================================================  ==========================
run   what                                                        result
====  ==========================================================  ==========================
r26   ``make final`` with the grid, streets and lead above, then  setup +7.8 ps, hold +6.6
      ``make signoff``                                            ps (flow); sign-off FAIL
                                                                  only on the stale ir row
                                                                  and on record
r27   M5 offset, nets without loads removed in the final stage    setup +10.4 ps, hold +7.1
                                                                  ps (flow)
r28   ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone    SIGNOFF PASS
r29   ``make signoff`` on a clean clone, after the clock check    SIGNOFF PASS, every own
      fix and the views                                           check passes, exit 0
====  ==========================================================  ==========================

r28 rebuilt everything from the committed files, synthesis included, in 50 minutes on 8 threads
(4.2 minutes of it from floorplan to GDS). Its stage logs give the same slack, overflow and marker
figures as r27's. The sign-off
report ended::

    PASS  ir           2 of 2 items passed, 985 s
    PASS  mutants      2 of 2 items passed, 1065 s
    PASS  exceptions   3 of 3 items passed, 2452 s
    PASS  clocks       16 of 16 items passed, 2455 s
    PASS  constrained  19 of 19 items passed, 2455 s
    PASS  sdc          23 of 23 items passed, 2458 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS culantro_rpl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ===================  ===================
figure                         r23                  r28
=============================  ===================  ===================
setup slack, func SS           +16.3 ps             +19.1 ps
hold slack, func FF            +6.9 ps              +5.3 ps
setup slack, shift SS          +687 ps              +697 ps
IR drop, worse rail            16.7% (VSS)          1.67% (VSS)
clock latency, skew (SS)       274 ps, 49 ps        260 ps, 33 ps
port skew (SS)                 26.5 ps              21.1 ps
placed cells                   44,762               48,239
power (workload)               93.3 mW              92.9 mW
DRC, router violations         0, 0                 0, 0
mutants, control mutants       28 of 30, 19 of 20   30 of 30, 19 of 20
SRAM clock lead at FF (least)  24.8 ps              49.3 ps
=============================  ===================  ===================

The record check was not applicable in r28, since that run wrote the figures. Of the project's own
checks, the X-check, the scan shift and the floorplan check passed. The clock check failed on three
full-adder carry outputs that drive nothing and that the final stage had already taken off their
nets: the timer still lists such pins as drivers without parasitics. The check now leaves driver
pins without a load out of the count (a name that does not resolve still counts), and passed on
r28's outputs, SLVT share 12.2%. ``make test-check-clocks-parasitics`` cuts the first net out of
each corner's SPEF, and the check failed on it (``clk``), as it must.

Placed cells rose from 44,762 to 48,239, although hold buffers fell from 7,401 to 5,829 and the
clock trees grew by only 219 buffers. The rest was not broken down.

r29 ran ``make signoff`` without flags on a clean clone of the commit that holds the fixed clock
check, the views and r28's record. It took 38 minutes, wrote a final DEF identical to r28's, and
every sign-off figure but the simulator's run time equalled r28's. The report ended::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS culantro_rpl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks printed ``XCHECK PASS`` four times, ``SCAN PASS 40 chains, 15143 flops``,
``check_floorplan: all passed`` and ``PASS clocks: 0 failed``, and the target exited 0.

The drc check runs the deck on 64 of the die's 320 windows of 10 um. Four more draws on r28's layout
(``--only drc --seed 2`` to ``5``) passed too. Together with r28's own draw they are 320 window
draws, not every window, since the draws may repeat.
