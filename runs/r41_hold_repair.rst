r41 and r42: hold repair without padding, and release 1.1
==========================================================

r41: where the port hold buffers come from
------------------------------------------

Run r40 left 2,471 hold buffers on the base's input paths, yet every routed input kept at least
14.5 ps of hold slack at FF against the 5 ps that repair aims at, 32.4 ps at the median of the
inputs that carry buffers. The instance numbers of the hold buffers show the stage that placed
them: of the 2,443 on input paths in the routed base netlist, 1,458 came from the tree stage, 941
from global route and 44 from the ECO. At global route the hold repair found 6 ends below the margin
(worst +0.2 ps) and still inserted 1,339 buffers, ending at +6.1 ps. The router's hold repair pads
every end that meets a margin above zero narrowly, unless the margin is below zero.

The flow now adds the 5 ps margin to the hold uncertainty of both clocks for each hold repair and
runs the repair with a margin of -0.01 ps; reading the constraints again restores the 8 ps
(``repair_hold`` in ``flow/lib.tcl``). On the base at global route (r41a) the hold buffers fell from
2,992 to 2,143, those on input paths from 2,427 to 1,760. The base closed (ECO -110.5, -5.9,
+10.7 ps), but the final revision's ECO drifted apart: -113.9, -11.6, -5.9, -179.3, -208.1 and
-189.4 ps.

**Why the ECO drifts.** A debug copy of the ECO printed the worst slack inside each round, after the
slew repair. In the first round the extracted wires showed -113.9 ps, the repair's own view -0.3 ps,
and in the fourth +10.4 against -179.3 ps: the repair times the nets it makes as straight wires,
and the router then takes many of them round the SRAMs. The path of the fourth round ran from
``tl_tx_data[552]`` through nine slew-repair buffers, HB1xp67 delay cells among them, one BUFx3
driving 60.1 fF of routed wire and an HB1xp67 behind it at 212.6 ps. Two changes follow (r41b, r41e):

* the delay cells (HB1xp67 to HB4xp67) are barred from slew and setup repair in every stage and
  freed for hold repair only,
* global route repairs the slew and load limits on its routes, ahead of setup and hold. The ECO then
  starts with 79 (base) and 111 (final) pins over their limits, against 228 and 258.

.. list-table::
   :header-rows: 1

   * - run
     - change, on top of the one before
     - result
   * - r41a
     - hold repair without padding
     - base closed, final drifted (above)
   * - r41b
     - delay cells for hold repair only
     - ECO base -224.7, +0.9, +12.9 ps; final -141.9, -2.9, -16.1, +10.3 ps; sign-off slack
       base +25.4 ps setup, +3.9 ps hold, final +23.3 and +6.8 ps; 1,746 and 1,726 port hold buffers
   * - r41c
     - on r41b, hold from the inputs left from the tree stage to global route
       (``set_false_path -hold -from`` the inputs during the tree stage's repair)
     - ECO drifted on both: base -137.1, -22.7, -47.8, +9.0 (one pin over its limit), -96.6,
       -165.1 ps; final down to -147.9 ps before round 5, then stopped; not adopted
   * - r41d
     - on r41b, hold margin 7 ps
     - base drifted (+15.0 in round 4 with one pin over its limit, -157.3 ps after round 6), final
       closed in five rounds; not adopted
   * - r41e
     - on r41b, limits repaired at global route
     - ECO base -89.4, +10.1, +10.3, +10.7 ps; final -105.9, -45.2, +13.2, +13.2 ps; sign-off slack
       (``--only slack,electrical``) base +18.5 and +4.9 ps, final +26.7 and +6.0 ps; adopted

Two ways of repairing setup again on the global routes were tried and dropped. With incremental
global routes the overflow grew to 6,175 tracks and the detailed route ended with 11,516
violations; with a full route after each pass the worst slack went -84.3, -84.0, -32.2 and ended at
-131.1 ps, because every full route takes other long nets round the SRAMs.

The drift is not cured, only made rarer: in r41c and r41d a single pin over its limit was enough for
a round to lose 100 ps. Deferring the input hold repair (r41c) was meant to cut more port buffers,
since placement takes each pin's wire as a straight line, but its ECO did not close and its buffers
were not counted.

**Pin wires and the model check.** The optimism of the model at an input grows with the wire on the
pin's net. On r40's base at SS, grouped by the net's wire capacitance:

.. list-table::
   :header-rows: 1

   * - pin net wire
     - hold figures
     - worst optimism
     - outside the 5 ps bound
   * - 0 to 4 fF
     - 908
     - 2.5 ps
     - 0
   * - 4 to 8 fF
     - 884
     - 11.5 ps
     - 55
   * - 8 to 12 fF
     - 686
     - 16.7 ps
     - 562
   * - 12 fF and more
     - 1,688
     - 53.6 ps
     - 1,687

To see whether buffers at the pins would pass the check, the final revision of r39d (a BUFx4f fixed
at every input pin, ECO at -50.7 ps) was given views and checked at SS in functional mode, on the
router's own extraction. 249 figures on 111 ports (68 of ``tl_tx_data``, 43 of ``phy_rx_data``)
stay outside the bounds, the worst 46.4 ps optimistic (``tl_tx_data[682]`` hold). None of the pin
nets under 8 fF fails and every one over 10 fF does. The failing pins lie under the SRAM pairs: their
buffers sit in the street corners about 22 um away, but the routed wires are 118 to 188 um long
(``phy_rx_data[184]`` 155.6 um, ``tl_tx_data[682]`` 188.3 um), because the strip below the SRAMs
cannot hold all their escapes and the router takes the rest over the SRAMs on M6. With the pins and
macros frozen, buffers at the pins would still leave about a hundred inputs outside the bound, and
they did not close the final revision (r39b to r39f), so the flow places none.

r42: release 1.1
----------------

The flow of r41e, committed as ``4f22304``, was released by ``make release SIGNOFF_FLAGS=--record``
on a clean clone of that commit, with its build folder empty (9,517 s). Synthesis and the
global placement came out identical to r41e's, and so did the ECO rounds (base -89.4, +10.1, +10.3,
+10.7 ps; final -105.9, -45.2, +13.2, +13.2 ps). Both revisions end in SIGNOFF PASS (28 and 29
checks), and ``signoff run --release`` passes on both configurations. The reset X-check, scan shift,
floorplan, clock, frozen and pin checks and their bad inputs pass, and so do the model check's three
bad inputs. ``make check-models`` fails on every set of both revisions, which stands in
``signoff/pending``, so ``make`` ended with an error. Release 1.0 (r37) against release 1.1 (r42),
the cell kinds from ``make cell-breakdown`` (for r37 on a rebuild of ``f23274c``):

.. list-table::
   :header-rows: 1

   * - figure
     - r37 base
     - r42 base
     - r37 final
     - r42 final
   * - setup at SS (sign-off)
     - +26.1 ps
     - +18.5 ps
     - +23.1 ps
     - +26.7 ps
   * - hold at FF (sign-off)
     - +5.8 ps
     - +4.9 ps
     - +6.3 ps
     - +6.0 ps
   * - shift mode, setup at SS
     - +644 ps
     - +636 ps
     - +605 ps
     - +664 ps
   * - logic from synthesis
     - 17,182
     - 16,935
     - 17,053
     - 16,865
   * - logic rebuilt by repair
     - 198
     - 224
     - 320
     - 252
   * - flops
     - 15,143
     - 15,143
     - 15,212
     - 15,212
   * - clock gates
     - 106
     - 106
     - 106
     - 106
   * - clock tree buffers
     - 906
     - 733
     - 755
     - 976
   * - hold buffers on shift links
     - 3,332
     - 55
     - 3,798
     - 66
   * - hold buffers on input paths
     - 2,194
     - 1,747
     - 2,304
     - 1,718
   * - hold buffers on functional paths
     - 503
     - 292
     - 711
     - 984
   * - repair buffers
     - 4,966
     - 4,874
     - 4,319
     - 4,901
   * - port and scan-out buffers
     - 56
     - 59
     - 76
     - 59
   * - placed cells
     - 44,586
     - 40,168
     - 44,654
     - 41,139
   * - standard-cell area
     - 7,891 um2
     - 7,655 um2
     - 7,952 um2
     - 7,732 um2
   * - power (sign-off)
     - 93.8 mW
     - 93.3 mW
     - 93.9 mW
     - 93.6 mW
   * - static IR drop
     - 1.68%
     - 1.67%
     - 1.68%
     - 1.67%
   * - wire length
     - 674 mm
     - 686 mm
     - 673 mm
     - 679 mm
   * - mean clock arrival at SS
     - 260.1 ps
     - 280.7 ps
     - 275.0 ps
     - 308.1 ps
   * - SRAM clock lead at FF, least
     - 49.2 ps
     - 53.8 ps
     - 55.8 ps
     - 67.4 ps
   * - model check at SS: figures outside, worst optimism at the inputs
     - 2,910, 55.4 ps
     - 3,570, 60.2 ps
     - 3,482, 57.5 ps
     - 3,743, 56.3 ps

``make measure-hold`` on r42: 1,769 hold buffers on the paths of 1,480 inputs in the base and 1,758
on 1,489 in the final. Their routed hold slack at FF is 26 to 29 ps at the median and at least 4.9 ps
(base, ``ring_in_data[4]``) and 6.0 ps (final). A hold buffer is still the cell nearest the pin on
1,330 of the base's inputs, on average 60 um from it. The input pin nets hold 12.7 fF (base) and
13.3 fF (final) of wire on average, against 11.0 and 12.9 fF in r37, which is why more model
figures lie outside the bounds than with release 1.0's models.

What release 1.1 leaves open:

* the model check (above and r41), with three approaches recorded: buffers at the pins (r39b to
  r39f, and the r41 measurement), earlier input registers (r39g) and the hold repair itself (r41);
* the port hold buffers that remain, about one per input, which the interface budget asks for and
  which the tree stage sizes on straight pin wires; moving that repair to global route (r41c) made
  the ECO drift;
* the base's setup and hold slack and the final's hold slack, which lie 7.6, 0.9 and 0.3 ps below
  release 1.0's within the same margins, and the longer clock trees;
* the drift of the ECO rounds on some changes (r41a, r41c, r41d).
