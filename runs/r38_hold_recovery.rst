r38 and r39: hold buffers of release 1.0, and where they go
=============================================================

r38: measurement of release 1.0
-------------------------------

``make measure-hold`` (``flow/measure_hold.tcl``) was run on the views and sign-off extraction of
run r37, the release 1.0 run, for both revisions. It times the routed netlist in OpenSTA at FF and
SS in functional mode with propagated clocks, and reports three things: the clock arrivals at both
ends of every shift link, the clock arrival of every port register against the mean, and the wire
from each input pin to its first cell. The hold buffers of r37 by class (``make cell-breakdown``):

.. list-table::
   :header-rows: 1

   * - hold buffers on
     - base
     - final
   * - shift links (flop QN to SI)
     - 3,332
     - 3,798
   * - input paths
     - 2,194 (1,436 of 2,118 inputs)
     - 2,304 (1,458 inputs)
   * - output paths
     - 0
     - 0
   * - functional paths
     - 503
     - 711
   * - all
     - 6,029 of 44,586 placed cells
     - 6,813 of 44,654

``measure-hold`` follows each buffer along the nets rather than through the cell breakdown's cones, and
counts 13 (base) and 13 (final) more of them on shift links, 3,345 on 3,031 links and 3,811 on 3,497.

**Shift links.** One link in five carries hold buffers. The capture-minus-launch difference of the
midway clock arrivals is small on those links (-13.9 to 16.3 ps, 1.2 ps on average in the base,
against -15.9 to 16.3 ps for all links), and 14% of the links whose capture is clocked *earlier*
than the launch still need buffers. What the buffered links share is the tree: 6,736 of the 15,103
base links join two flops on the same leaf buffer, and none of the 3,031 buffered links does. A
link's hold check takes the launch clock early and the capture clock late, and the 5% derates on
the part of the two clock paths that they do not share (up to about 140 ps at FF from the root)
cost up to 14 ps, which is more than the link's own delay leaves over the SI hold time, the 8 ps of
uncertainty and the 5 ps repair margin. The chains were stitched by location before the tree
existed, so about half of the links crossed between leaf buffers, often far up the tree.

**Port registers.** The input registers sit close to the mean clock arrival: -5.0 to 13.9 ps at FF
in the base (0.1 ps on average), -9.0 to 17.1 ps in the final. Lateness does not decide which inputs
need hold buffers: 1,016 of the 1,027 ``phy_rx`` inputs carry them, with their registers 4 ps early
on average. An input's hold check launches at the reference register's early clock with a minimum
input delay of 0 and captures at the register's late clock, with 8 ps of uncertainty and the 5 ps
margin on top, so a register at the mean needs about 25 ps between the pin and its D input. The
outputs need none: their registers launch at the late clock against the same reference.

**Input pin wire.** The first cell behind an input was a hold buffer on 1,115 base inputs and a
repair buffer on 981, 56 um and 28 um from the pin on average. The pin nets held 0.24 to 32.1 fF of
wire (11.0 fF on average; final 12.9 fF, up to 32.0 fF), with ``phy_rx_data[33]`` (32.1 fF),
``tl_tx_data[789]`` and eight more ``phy_rx_data`` pins above 28 fF in the base and ``scan_in[6]``,
``scan_in[12]`` and eight bus pins above 30 fF in the final. With every port compared, the model
check fails on both revisions of r37: 2,910 figures at SS in the base and 3,482 in the final, the
worst 55.4 ps optimistic (``phy_rx_data[33]`` hold) and 57.5 ps (``tl_tx_data[999]`` hold). The
1.0 check compared 31 ports and passed these as the pin's wire.

r39: attempts on the causes
---------------------------

Each attempt started from the base's ``3_global`` database of r37 (the final revision's where
named) and was judged at global route by ``make cell-breakdown`` on the ``5_1_grt`` DEF, and where it
got that far, at the end of the ECO.

**Chains along the clock tree (r39a).** The chains keep their flops and ports and are ordered again
after the tree is built (``reorder_scan_chains`` in ``flow/scan.tcl``, Floorplan, section Scan). A
first order in bands of 10 ps of fast-corner arrival, latest first and by location inside a band,
left 1,895 of the base's shift-link hold buffers at global route (r37: 2,017 there), since it kept
crossing between leaf buffers inside a band. Walking the tree instead, a leaf buffer's flops
together and the branches from the latest to the earliest, left 47. After the ECO: 58 in the base and
91 in the final.

**Buffers at the input pins (r39b to r39f).** A buffer at each input's pin, placed at the pin and
kept through the later repairs, was meant to keep the pin's wire short and to give part of the
input's hold delay. Five forms were tried, with the new chain order.

.. list-table::
   :header-rows: 1

   * - run
     - form
     - result
   * - r39b
     - BUFx2 on every input, fixed
     - global route: 2,028 hold buffers at the ports (2,427 without pin buffers), 872 functional;
       base ECO at -131.7 ps after round 1 (``tl_tx_data[521]``: pin buffer, three repair buffers and
       a long wire to the skid entry), stopped in round 2 with 3,582 router violations
   * - r39c
     - BUFx2 on every input, repair may size it
     - repair sized pin buffers down to HB1xp67 delay cells (``phy_rx_data[98]``: 410 ps at SS into a
       long wire); global route -129.2 and -275.8 ps; 751 port and 2,043 functional hold buffers
   * - r39d
     - BUFx4f on every input, fixed
     - base closed (ECO +12.9 ps, hold +7.4 ps) and passed every sign-off check but the record, with
       2,378 port, 965 functional and 85 shift-link hold buffers and 43,491 placed cells; the final
       ended its six ECO rounds at -74.4 ps (output ``phy_tx_data[1010]``, ``tl_tx_data`` into the skid
       entries of slices 4 and 5); with the delay cells barred from slew and setup repair it ended at
       -50.7 ps on ``phy_tx_ready``, whose 470 ps budget has no room for the buffer's 42 ps
   * - r39e
     - BUFx4f on the buses and scan inputs only
     - with the delay cells barred from the ECO's slew and setup repair, the base ended at -133.9 ps
       (egress select to merge); without, the ECO rounds drifted apart on both revisions (base
       -127 to -366 ps, final -75 to -421 ps)
   * - r39f
     - BUFx4f on every input, repair may size it, delay cells for hold repair only
     - 899 and 961 pins over their limits and -230 and -352 ps when the ECO started; stopped

The pins under an SRAM pair cannot have their buffer close by, since the strip below the SRAMs and
their halos hold no cells: in r39d's final revision the pin buffers lay 12 um from their pins at the
median, 24 um at the 90th percentile and up to 47 um (``tl_tx_data[493]``), 1,010 of them more than
10 um away, in the street corners beside the pairs. No form closed both revisions, so the flow places
no pin buffers, and the timing models stay optimistic at the long-wired inputs (see r40).

**Input registers clocked earlier (r39g).** On r39b's placement, the 3,079 ``clk`` registers that capture a bus input
through buffers and at most one gate were clocked earlier by moving the highest tree node that
clocks only such registers up one or two levels, short of a clock gate, with 15 leaf buffers split
off first for registers that shared a leaf with others. A move was kept only if it moved a sample of
the other registers by less than 0.5 ps. The input registers then sat -26 to +7 ps from the mean at
FF (-10 ps on average), and the port hold buffers at global route fell from 2,028 to 990, but the
functional ones rose from 872 to 1,924: the skid entries, the input register and the receive
buffer copies launch into registers one step further that are clocked at the mean, so the delay
moved there. The total stayed at 2,996 against 2,978. Two earlier versions without the guard moved
the mean itself, by 11 ps and, with a second pass, to 281 ps at FF from 139 ps, by loading the
trunk. The port hold buffers come from the interface budget, a minimum input delay of 0 from the
mean arrival with 8 ps of uncertainty and the derates on the unshared clock path, not from late
registers, so the flow leaves the input registers where the tree puts them.

r40: chains along the tree, sign-off of both revisions
------------------------------------------------------

The flow of r39a (chains along the clock tree, no pin buffers) built both revisions from the
synthesized netlists of r37 in a separate working copy, and ``make signoff SIGNOFF_FLAGS=--record``
ran on them; it was not a clean clone. The ECO closed in three rounds on each (base -113.3, +6.2,
+10.3 ps; final -124.8, +6.6, +10.1 ps). Both revisions end in SIGNOFF PASS (28 and 29 checks), and
the reset X-check, scan shift (``4_cts_scan_chains.txt``), floorplan, clock, frozen and pin checks
pass. ``make check-models`` fails on every set of both, which stands in ``signoff/pending``, and its
three bad inputs fail as expected (``make test-check-models``, run on its own after the check).

.. list-table::
   :header-rows: 1

   * - figure
     - r37 base
     - r40 base
     - r37 final
     - r40 final
   * - setup at SS (sign-off)
     - +26.1 ps
     - +17.8 ps
     - +23.1 ps
     - +31.9 ps
   * - hold at FF (sign-off)
     - +5.8 ps
     - +7.3 ps
     - +6.3 ps
     - +7.2 ps
   * - placed cells
     - 44,586
     - 41,698
     - 44,654
     - 42,072
   * - standard-cell area
     - 7,891 um2
     - 7,713 um2
     - 7,952 um2
     - 7,788 um2
   * - hold buffers on shift links
     - 3,332
     - 58
     - 3,798
     - 91
   * - hold buffers on input paths
     - 2,194
     - 2,471
     - 2,304
     - 2,444
   * - hold buffers on functional paths
     - 503
     - 564
     - 711
     - 977
   * - repair buffers
     - 4,966
     - 5,025
     - 4,319
     - 5,083
   * - power (sign-off)
     - 93.8 mW
     - 94.2 mW
     - 93.9 mW
     - 94.9 mW
   * - static IR drop
     - 1.68%
     - 2.13%
     - 1.68%
     - 1.76%
   * - wire length
     - 674 mm
     - 697 mm
     - 673 mm
     - 693 mm
   * - model check at SS: figures outside, worst optimism
     - 2,910, 55.4 ps
     - 2,651, 53.6 ps
     - 3,482, 57.5 ps
     - 2,645, 57.2 ps

``make measure-hold`` on r40: 13,429 of the base's 15,103 links now join flops of one leaf buffer
(6,736 in r37), and 56 links carry 58 hold buffers, one of them between flops of one leaf. The input
registers sit -5.0 to 18.3 ps from the mean at FF (final -9.7 to 16.8 ps), 1,442 and 1,454 inputs
carry hold buffers, and no input has less than 14.5 ps (final 15.1 ps) of hold slack at FF, so the
port buffers that repair put in before routing are more than the routed block needs. The input pin
wires still reach 31.7 and 31.4 fF, with a hold buffer nearest the pin on 1,059 and 1,091 inputs.

The longer scan links add 23 and 20 mm of wire, with some switching power on the flops' outputs,
and the base's setup margin is 8 ps below r37's on ``rst_n`` to the read path's reset register. The
targets left for release 1.1 are the models at the long-wired inputs, the port hold buffers, and
release 1.0's setup, power and IR figures; the next step is to take the hold buffers that routing
made redundant out of the routed block, and to weigh link length in the chain order.
