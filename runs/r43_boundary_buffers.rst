r43: a buffered input boundary, and the SRAM clock branches
===========================================================

The timing models of release 1.1 lay outside their bounds at 3,570 (base) and 3,743 (final)
figures a set at SS, up to 60.2 ps optimistic in hold, because the model lumps the wire on an
input pin's net into the pin's capacitance (run record r41). In run r42 the cell nearest an input
pin was a hold buffer 60 um away on average, and the pin nets held 12.7 fF of wire. Runs r43a to
r43m put one fixed buffer beside every input pin and lead the router to keep the pin's net short,
and from r43l on the SRAM clock branches are chosen again. Each run built the base revision from
the synthesized netlist of r42 with ``make final`` at 8 threads, and most built the final revision
too. Sign-off figures come from ``signoff run --only slack,electrical`` on each layout, and the
models were written and checked from that run's extraction (``make views-revision``,
``make check-models``). No run here is a release: none ran the whole sign-off or ``make release``.

Where the router took the pin nets
----------------------------------

In r43a each input drove a BUFx4f in the nearest free row place, which for a pin under an SRAM
pair is the street corner beside the pair, 17 to 22 um away. Nothing led the router, and the
global routes of 89 pin nets reached more than 20 um above the south edge (from the guides of
``5_1_grt.odb``). After detailed routing (the router's own extraction of the ECO's second round)
the pin nets under the SRAMs ran 19 um at the median and up to 186 um, and 104 held more than 8 fF
of wire. A global route of the same placement with every pin net bounded to 1.15 times its
pin-to-buffer distance plus 2 um warned where the demand lies::

   [WARNING GRT-9012] 22% of the die asks for more than detailed routing can fill, up to 132% near
   (71.8, 0.0) um.

That is the strip at the east foot of the first SRAM pair, where the 222 pin nets of the pair's
east half turn into street 2. The strip and the lowest M6 tracks over the SRAMs are the only
horizontal room there, and with nothing to keep the pin nets in it the router had taken them up
over the SRAMs on M6, which the other traffic across the pairs also needs. From r43b on the pin nets
are routed first with that bound, and the scan inputs, which have no load until the chains are
stitched, get their buffers as well. Two pin nets of 2,118 then had global routes reaching more
than 20 um up.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - run
     - change, on top of the one before
     - ECO rounds (worst setup in ps / pins over a limit)
     - result
   * - r43a
     - BUFx4f beside every input with a load, nearest place
     - base -139.6/96, -25.7/15, -116.2/10
     - stopped; pin nets up to 186 um
   * - r43b
     - pin nets bounded and routed first, scan inputs buffered
     - base -78.8/205, -20.8, -89.1, -117.7, -57.6, -133.0, -176.6
     - ECO drifted; ``tl_tx_data[687]`` into the slice 5 ingress through an INVx8 on 65.5 fF,
       280 um of wire for a 42 um span across the first pair
   * - r43c
     - the nets of the cells that a repair added bounded as well
     - base -67.8/260, -124.2/50, +11.3/14, then to +12.2/11
     - failed; the 11 are BUFx4f boundary buffers on 190 to 316 um, all driving back east over
       the first pair from its west corner
   * - r43d
     - a pin under a pair takes the corner on its loads' side (load weight 0.9)
     - base -9.1/111, -167.0/6, +27.1/2 (rounds 3 to 6)
     - failed; the 2 are pin nets of 197 um under the third pair, whose 445 pins all turned to
       its east corner (74 global routes reached more than 20 um up)
   * - r43e
     - load weight 0.5
     - base -134.7/207, -16.7/20, +13.1/4, +13.1/2 (rounds 4 to 6)
     - failed on 2 boundary nets; sign-off on the last round read +27.0 and +8.9 ps, and the
       SS and FF models lay 49 and 32 figures outside, up to 13.2 ps
   * - r43f
     - the boundary buffers' own nets bounded as well
     - base -188.6/232, +2.7/35, +14.7/17, then 8, 6, 6, 6
     - failed; not kept
   * - r43g
     - load weight 0.3 (on r43e)
     - base -96.0/114, -38.2/17, +10.7/2, +10.7/1, +10.7/0
     - base closed, sign-off +22.3 and +7.3 ps, every model set passes (worst 4.75 ps); the final
       failed on 8, six of them BUFx4f boundary buffers on 196 to 282 um back over the first pair
   * - r43h
     - a BUFx8 where the loads lie beyond an SRAM column, loads counted in the synthesized
       netlist
     - base -63.4/80, +3.6/6, +10.1/1, +10.1/0
     - base closed, sign-off +25.9 and +5.6 ps, models pass (worst 4.02 ps); the final failed on
       5 BUFx8 nets of 229 to 280 um, which ``repair_design`` found and left (see below)
   * - r43i
     - nets over a limit after routing are routed again, bounded and first
     - base -63.4/80, +5.9/7, +10.6/0; final -78.2/165, -30.3/20, +24.2/1, +24.1/0
     - both closed, sign-off base +26.3 and +5.7 ps, final +28.3 and +7.9 ps; base models pass
       (worst 4.52 ps), the final's lie 15 figures outside at SS (worst 11.6 ps), on 8 pin nets
       of 44 to 76 um at the east foot of the third pair
   * - r43j
     - a pin net longer than 1.5 times its bound calls for an ECO round
     - final -78.2/165, -30.3/20, +24.2/1, then +24.3/0 with 12 to 7 long pin nets
     - the long pin nets were never routed again: the reroute passed over nets with fewer than
       two cell pins, which every pin net is
   * - r43k
     - load weight 0.15
     - base -86.7/172, -77.9/20, then stopped; final -240.6/207, -106.7/17, +12.4/0
     - the base's second round left 82 router violations, 31 of them shorts, at the west foot
       of the third pair, and extraction refused the layout (RCX-0577); the final's models lay
       2 figures outside (``phy_rx_data[107]``, 48.9 um)
   * - r43l
     - load weight 0, SRAM branches chosen by lead and read hold (below)
     - base -233.0/225, -31.9/30, then +12.4/0 with 5 long pin nets; final to +11.5/0
     - sign-off base +25.6 and +9.3 ps, final +13.8 and +8.1 ps; the models lay 4 (base) and 2
       (final) figures outside, on 3 and 1 pin nets of 42 to 70 um
   * - r43m
     - long pin nets routed again (the fault of r43j mended), their boundary buffers' ``dont_touch``
       lifted while the pin is taken off and put back, and each round routed in detail up to three
       times while violations remain
     - base -233.0/225, -31.1/24, +11.5/0, +12.5/0 (one long pin net in round 3, none after);
       final -139.0/202, -132.5/28, +10.4/2, +10.4/1, then stopped
     - the final's fourth round left three nets open, a rerouted pin net among them, through three
       passes of the detailed router, and extraction refused the layout (RCX-0577)
   * - r43n
     - a rerouted pin net keeps its old wire
     - base to +15.1/0 with 4 long pin nets; final -139.0/202, -128.6/25, +12.1/0 with 1 long pin
       net (rounds 3 to 6)
     - both closed, sign-off base +24.8 and +9.3 ps, final +15.5 and +8.1 ps; models 5 (base) and
       2 (final) figures outside at SS, worst 8.8 ps, on 2 and 1 pin nets of 53 to 61 um at the
       west foot of the third pair; ``make check-clocks`` failed on SRAM 0 (and 1 in the final),
       30.9 to 39.4 ps ahead of its launching flops in shift mode against 40 ps
   * - r43o
     - SRAM branches keep a lead of 52 ps at the tree before the read hold, else the most lead
     - base -215.3/238, -69.2/20, +13.5/0 with 2 long pin nets (rounds 3 to 6); final
       -114.7/179, -108.4/23, +12.0/0 with 5 long pin nets
     - sign-off base +29.3 and +9.9 ps, final +18.7 and +4.4 ps; ``make check-clocks`` passes on
       both (least SRAM lead 53.0 and 54.1 ps); models 4 and 5 figures outside at SS, worst 12.8
       and 8.1 ps, on 2 and 4 pin nets of 45 to 72 um; the base's SRAMs 0 and 1 took the lead over
       the read hold (19.6 and 22.5 ps at the tree), and its functional hold buffers rose to 681

The model's error follows the pin net's wire. On the SS functional model of r43e, by the wire
capacitance of the pin net from sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - pin net wire
     - inputs
     - worst optimism in hold
     - outside the 5 ps bound
   * - under 4 fF
     - 1,586
     - 2.9 ps
     - 0
   * - 4 to 6 fF
     - 429
     - 3.9 ps
     - 0
   * - 6 to 8 fF
     - 80
     - 6.7 ps
     - 14
   * - 8 fF and more
     - 22
     - 13.2 ps
     - 14

So a pin's wire must stay under about 6 fF, some 27 um here. A pin under a pair lies up to 17 um
from the nearer corner and up to 36 um from the farther one. On the loads' side (r43d) the pin nets
of a whole pair crowd one foot of the strip, and on the nearer side (r43c) half of a pair's inputs
drive back over the pair, where M6 is the only horizontal layer and the router took such nets
round the SRAMs. Weights between the two moved the crowding from one foot of the third pair to the
other: its east foot at 0.3 (r43i), its west foot, where the PHY transmit escapes of street 3 and
the clock root also run, at 0.15 (r43k). The nearest corner (weight 0) splits each pair's pins
evenly, and the nets that cross back get a BUFx8.

``repair_design`` does not mend a routed net that detoured: on the final revision of r43h it
reported the five slew violations and buffered none, with the drivers' ``dont_touch`` taken off
too, because it times them on its own estimate of the wire. The ECO of r43i therefore reroutes each
net over a limit, first and bounded to 1.3 times its span plus 5 um. A pin net that comes out
longer than 1.5 times its bound is rerouted the same way, with its boundary buffer's
``dont_touch`` lifted for the moment the pin is taken off and put back. Without its old wire such a
net was left open in a crowded foot (r43m), and with it the router mostly kept the old route
(r43n): one to four pin nets a revision stay 40 to 61 um long at the west foot of the third pair,
where the PHY transmit escapes of street 3 and the root of the clock tree at the ``clk`` pin run
too.

SRAM clock branches
-------------------

The final revision of r42 carried 984 functional hold buffers, 637 of them on the SRAMs' read data.
They are not for the SRAMs' input hold but for the read data at SS: the SRAM's clock-to-output is
196 ps at every corner, since its only view is typical, and a long branch is mostly wire, which
does not slow down at SS either. A root-tapped SRAM therefore leads its capturing registers by about
170 ps at SS against about 90 ps at FF. The branches also load the tree: hung on the root or a
first-level net, the eight branches of r42's final added 56 ps to the mean arrival at SS. The tap
search of r42 timed the launching registers before connecting the branch, so its lead read
optimistic (39.7 ps the old way, 59.4 ps with the branch's load, on the base's SRAM 0).

From r43l on ``flow/cts.tcl`` tries each tap from the first that reaches the 55 ps lead up to the
root, with the branch wired directly or through a buffer beside the tap's driver, so that the tree
sees one pin, each with up to three trim buffers beside the SRAM's buffer. Every try times the
launching registers and the read data's hold slack again. The branch kept has a lead of 55 ps and
read hold slack of 55 ps, isolated where it can be. Otherwise it keeps the read hold with a lead of
at least 45 ps, or else the nearest miss. Branches with less than about 50 ps of read hold at the
tree took hold buffers at global route. Run r43t built both revisions of r42 again from their placed
databases with this tree step, without boundary buffers:

.. list-table::
   :header-rows: 1

   * - figure
     - r42 base
     - r43t base
     - r42 final
     - r43t final
   * - functional hold buffers
     - 292
     - 274
     - 984
     - 349
   * - of them on SRAM read data
     - 0
     - 0
     - 637
     - 3
   * - least routed SRAM lead at FF
     - 53.8 ps
     - 41.1 ps
     - 67.4 ps
     - 50.0 ps
   * - mean clock arrival at SS
     - 280.7 ps
     - 270.5 ps
     - 308.1 ps
     - 283.6 ps
   * - sign-off setup and hold
     - +18.5, +4.9 ps
     - +23.6, +9.1 ps
     - +26.7, +6.0 ps
     - +15.3, +10.1 ps

A repeater midway on a long branch, in the row below the SRAMs, came out up to 50 ps later at
global route than estimated and left SRAMs 0 and 1 of the base 21 to 23 ps ahead, below the 40 ps
the routed block must show, so it was dropped. A read-hold floor of 45 ps let 301 read-data hold
buffers back in on the base. A branch net named like its buffer made sign-off's parasitics reader
take the net's nodes for the buffer's pins and drop its wire, so the nets carry names of their own.

The mean arrival grew from release 1.0 to 1.1 (260.1 to 280.7 ps in the base, 275.0 to 308.1 ps in
the final) with the placement, not with the tree step. The only change before the tree between them
barred the delay cells from placement's repair (``bar_delay_cells`` in ``load_stage``). Run again
from r42's floorplan, global placement with the delay cells barred is the same file as r42's
``3_global.def``, and with them free the same as r37's, whose placement held 631 delay cells as slew
buffers. On the final revision, r42's tree script on r37's placement gives r37's tree exactly (733
buffers, latency 228.4 to 254.3 ps), and on r42's placement 943 buffers and 258.3 to 273.0 ps. Over
seven placement seeds of the final revision each way the mean arrival at SS after the tree was 224.3
to 259.8 ps with the delay cells barred and 219.0 to 249.7 ps with them free, so the 9 ps between
the means lies within the spread, and r42's draw (258.9 ps) sat near the top of its set. Freeing the
delay cells again would bring back r37's draw and its 630 delay cells as slew buffers, which the
repair change of r41 took out, so the flow keeps them barred, and the isolated branches take back 10
ps (base) and 25 ps (final) of the mean.

Where the flow stands (r43o)
----------------------------

The flow of r43o is the one on this branch. Release 1.1 (r42) against r43o, from ``signoff run
--only slack,electrical``, ``make cell-breakdown``, ``make check-clocks``, ``make check-models``
and ``make pin-nets`` on each layout:

.. list-table::
   :header-rows: 1

   * - figure
     - r42 base
     - r43o base
     - r42 final
     - r43o final
   * - setup at SS, hold at FF (sign-off)
     - +18.5, +4.9 ps
     - +29.3, +9.9 ps
     - +26.7, +6.0 ps
     - +18.7, +4.4 ps
   * - placed cells
     - 40,168
     - 42,744
     - 41,139
     - 42,604
   * - boundary buffers (BUFx4f, BUFx8, BUFx12f)
     - none
     - 2,118 (1,475, 636, 7)
     - none
     - 2,118 (1,374, 737, 7)
   * - hold buffers: ports, functional, shift links
     - 1,747, 292, 55
     - 1,992, 681, 91
     - 1,718, 984, 66
     - 1,888, 273, 60
   * - repair buffers
     - 4,874
     - 4,729
     - 4,901
     - 4,840
   * - clock tree buffers
     - 733
     - 762
     - 976
     - 983
   * - mean clock arrival at SS
     - 280.7 ps
     - 281.7 ps
     - 308.1 ps
     - 277.3 ps
   * - least SRAM lead at FF
     - 53.8 ps
     - 53.0 ps
     - 67.4 ps
     - 54.1 ps
   * - SLVT share
     - 2.65%
     - 2.22%
     - 2.79%
     - 2.71%
   * - model check at SS: figures outside, worst optimism
     - 3,570, 60.2 ps
     - 4, 12.8 ps
     - 3,743, 56.3 ps
     - 5, 8.1 ps

The routed wire of the input pin nets, from sign-off's extraction at SS (``make pin-nets``):

.. list-table::
   :header-rows: 1

   * - inputs
     - r42 base: median, 90%, longest
     - r43o base
     - r42 final
     - r43o final
   * - pins in a street (947)
     - 68, 94, 164 um
     - 5, 11, 15 um
     - 72, 97, 166 um
     - 5, 12, 14 um
   * - pins under an SRAM (1,111)
     - 56, 121, 175 um
     - 19, 22, 72 um
     - 58, 123, 185 um
     - 19, 22, 59 um
   * - west pins (60)
     - 27, 106, 150 um
     - 20, 20, 22 um
     - 35, 83, 137 um
     - 20, 20, 23 um
   * - pin nets over 8 fF of wire
     - 1,501 of 2,118
     - 2
     - 1,596 of 2,118
     - 3

The longest pin nets of r43o are ``phy_rx_data[241]`` and ``phy_rx_data[237]`` in the base (72 and
71 um) and ``tl_tx_data[899]``, ``phy_rx_data[63]``, ``tl_tx_data[873]`` and ``phy_rx_data[117]`` in
the final (45 to 59 um), all under SRAM pairs; every other input pin net holds under 6.5 fF.

A probe on the final revision of r43o, outside the flow (r43p): the global guides of every signal
net near the five long pin nets were found, 1,713 nets, and all of them were routed again with the
pin nets bounded and first. The five pin nets then came out 13.6 to 18.9 um long, within their
bounds of 17.7 to 22.6 um, but the one detailed route left 622 violations, and no further pass or
timing was run.

A second probe on the same database (r43q) routed again only the nets whose wires lie in the global
guides of the five long pin nets, layer by layer: 691 nets. The global router already found those
guides full (its incremental route of the 696 nets left an overflow of 701), and three detailed
routes in a row left 603, 570 and 568 violations, 403 of them below 10 um, 396 on a pin net or a
boundary buffer's output, 307 on M6 and 166 on M4. The five pin nets came out 13.7 to 18.9 um,
within their bounds, on a route that does not close. The strip at the feet of the SRAM pairs and M6
just above them hold the escapes of the pins under each pair, the boundary buffers' outputs that
cross the SRAMs and the through traffic, and with the pins, macros and grid frozen there is no room
to give a few pin nets their short way without breaking others. This is the fourth attempt of the
job that leaves the models outside their bounds at a few pins (after the boundary buffers, the
router's bound and the rerouting in the ECO); release 1.2 is made from the flow as it stands, with
the miss listed.

Open after r43:

* the models still miss at the few pin nets that the router leaves long, 4 and 5 figures a set at
  SS; the reroute in the ECO either kept the old route (r43n, r43o) or left the net open (r43m);
* the base's functional hold buffers (681 against at most 400), since the lead floor of 52 ps
  puts SRAMs 0 and 1 on branches with little read hold slack; the final's 273 are within it;
* the final's setup and hold slack at sign-off (+18.7 and +4.4 ps) lie below release 1.1's (+26.7
  and +6.0 ps), within the flow's margins;
* the port hold buffers (about 1,900 a revision) are not fewer than in release 1.1: a boundary
  buffer adds too little delay at FF to stand for the 25 ps that an input needs;
* release 1.2 itself: no whole sign-off, ``signoff run --release`` or ``make release`` ran on
  this flow.
