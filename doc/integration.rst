Integration
===========

Culantro-RPL is one flat hard block of 311.904 by 92.070 um, and a root complex places eight copies of
it, one per x16 root port. Every flit port sits on the south edge; the ring, reset and scan ports sit
on the west edge; the supply pins are on M9 over the whole block. This page gives what the top level
needs to place the copies, feed them, clock them and close timing to them. Unless a line says
otherwise, every figure comes from the release run r37 (``make release``: ``make signoff`` on a clean
clone of commit ``b74853f``, then ``signoff run --release`` on both configurations; see the run
record, section r37), and where the two revisions differ both are given. Run r37 rebuilt the same
layouts as run r35, figure for figure; it differs from r35 only in the timing model check.

Outline and blockages
---------------------

The LEF abstract (``culantro_rpl.lef``) has its origin at the lower left corner of the die and gives
the block as ``CLASS BLOCK`` with no ``SYMMETRY`` statement, so the copies keep the orientation of the
abstract. Its obstruction covers the whole die, 0 to 311.904 by 0 to 92.070 um, on every layer from M1
to M9 and on the threshold implant layers. The top therefore routes nothing over the block, M9
included, and reaches it only at its pins.

==========================  ==============================================
size                        311.904 x 92.070 um (28,717 um2)
obstruction                 M1 to M9 and the implant layers, whole die
signal pins, south edge     4,117, alternating M5 (2,059) and M7 (2,058)
signal pins, west edge      118, 112 on M6 and 6 on M4
supply pins                 M9 only, see Supplies
==========================  ==============================================

The pin file (``culantro_rpl.pins``) lists each of the 4,235 signal pins with its name, edge, layer and
box in um. It is written from the base's floorplan and read by the final's, so it is one file for both
revisions. ``make check-pins`` (``flow/check_pins.py``) compares each revision's LEF with its pin file
and the final's pin file with the base's, and fails on any difference in name, edge, layer or box
(beyond 0.5 nm); in r37 both comparisons found the 4,235 pins equal.

The GDS holds the kit's cell layouts under the routed DEF. The SRAM has no layout in the kit, so each of
the eight ``fakeram_256x128`` instances is an empty cell in the GDS, and the top's DRC and LVS must take
it as a black box, as the block's own sign-off does.

Supplies
--------

Each net has vertical M9 pins of 1.6 um width from y = 2.421 to 90.729 um, at 10.8 um pitch, with the
VSS strap 3.2 um west of its VDD neighbour:

====  =====  ====================  ===========================
net   pins   first x (um, left)    last x (um, left)
====  =====  ====================  ===========================
VDD   28     8.88                  300.48
VSS   29     5.68                  308.08
====  =====  ====================  ===========================

The top's grid joins at these pins, either with M9 straps on the same x positions or from the layer
above M9 through vias onto them. Below M9 the block carries its own grid (M8 and M9 at 10.8 um pitch,
down to the M1 and M2 rails), described in the floorplan document (Floorplan, section Power grid).
The grid of the final revision is the base's, shape for shape (``make check-frozen``).

The static drop budget is 3% a rail for the whole chip. The block alone, fed ideally at its M9 pins,
uses this much of it (sign-off ir, with each SRAM drawing 4 mW at its centre):

==========  ====  ========  ==================================================  =======================
revision    net   drop      worst at                                            share of the 3% budget
==========  ====  ========  ==================================================  =======================
base        VDD   1.68%     11.7 mV, cell ``_32776_`` at (82.377, 3.240) um     0.56
base        VSS   1.67%     11.7 mV, SRAM 4 at (124.332, 48.624) um             0.56
final       VDD   1.64%     11.5 mV, cell ``rebuffer1511`` at (78.462, 2.700)   0.55
final       VSS   1.68%     11.7 mV, SRAM 4 at (124.332, 48.624) um             0.56
==========  ====  ========  ==================================================  =======================

So the top's grid down to the M9 pins may drop at most 3% less the block's share at each copy, on each
rail: 1.32% on VDD and 1.33% on VSS for the base, 1.36% and 1.32% for the final.

Clocks
------

``clk`` enters at the centre of the south edge and ``ring_clk`` on the west edge. Inside the block both
are propagated trees. The port budgets count from the mean arrival of the clock at the block's own
registers, not from the clock pin, so the top must know the insertion delay. The figures below are from
``make check-clocks`` on sign-off's extraction (functional mode; shift mode has the same tree) and
include the 8 to 12 ps of the stand-in BUFx2 driver that the constraints put on every input:

The mean arrival is the average over every register of the clock; the spread is the earliest and the
latest register; the last column is the port register furthest from the mean.

========  =========  ======  =================  =======================  ============================
revision  clock      corner  mean arrival (ps)  registers, min to max    port registers off the mean
========  =========  ======  =================  =======================  ============================
base      clk        SS      260.1              145.0 to 282.4           +22.2 ps (6,239 registers)
base      clk        TT      194.8              114.5 to 211.9           +17.1 ps
base      clk        FF      158.3              92.9 to 172.2            +13.9 ps
base      ring_clk   SS      140.8              139.2 to 143.4           +2.6 ps (200 registers)
base      ring_clk   TT      104.8              103.5 to 106.4           +1.6 ps
base      ring_clk   FF      85.4               84.4 to 86.4             +1.0 ps
final     clk        SS      275.0              144.9 to 293.7           +18.6 ps
final     clk        TT      206.4              115.8 to 223.6           +15.1 ps
final     clk        FF      168.1              96.0 to 185.2            +13.8 ps
final     ring_clk   SS      140.8              137.6 to 154.5           +13.7 ps
final     ring_clk   TT      106.3              103.6 to 116.9           +10.7 ps
final     ring_clk   FF      87.7               85.5 to 96.1             +8.3 ps
========  =========  ======  =================  =======================  ============================

The port registers, which launch and capture every flit port, stay within the figure of the last
column of the mean arrival; sign-off's limit for that spread is 47 ps on ``clk`` and 200 ps on
``ring_clk``. The eight SRAMs are clocked ahead of the flops that launch their inputs (the SRAM clock
lead), by at least 49.2 ps (base) and 55.8 ps (final) at FF.

The top's tree must therefore reach each copy's ``clk`` pin one mean arrival ahead of the neighbours'
registers that talk to the copy (the table's mean, per corner), or take the difference out of the port
budgets. The eight copies of one revision are equal, so one balancing rule serves all of them. The
final revision's mean arrival differs from the base's by the figure in the table; a top balanced for the
base and given the final must balance again or take that difference from the budgets. The Liberty models
carry the insertion of each corner as ``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk``
and ``ring_clk``.

Port budgets and hold at the ports
----------------------------------

Each budget is the part of the cycle that the top may use outside the block, counted from the mean
arrival above (the functional constraints, ``set_input_delay`` and ``set_output_delay`` with
``-reference_pin`` on a register near the mean). Every flit port is registered inside the block, and
the readies are a register ANDed with the registered reset.

=====================================  =========  ============  =================================
ports                                  clock      budget (ps)   left to the block (ps): period
                                                                less budget less 28 of uncertainty
=====================================  =========  ============  =================================
TL transmit, TL receive                clk        376           537
PHY transmit, PHY receive              clk        470           443
PHY sideband                           clk        420           493
``rst_n``, ``scan_en``, core scan      clk        470           443
ring in and out                        ring_clk   1,800         2,172
ring scan                              ring_clk   470           3,502
=====================================  =========  ============  =================================

The minimum input and output delays are 0, so hold at the ports is met inside the block for data that
changes no earlier than the mean arrival. With the clock uncertainty of the constraints (8 ps for hold),
the block leaves this much hold slack at its ports (``make check-models``, from the block's own timing
on sign-off's extraction; in shift mode with the clock gates open, as sign-off times it):

========  =======  ======  =====================================  ======================================
revision  mode     corner  inputs, worst (ps)                     outputs, worst (ps)
========  =======  ======  =====================================  ======================================
base      func     SS      31.1 (``tl_tx_data[441]``)             88.7 (``tl_rx_data[969]``)
base      func     TT      19.4 (``tl_tx_data[63]``)              61.4 (``tl_rx_data[969]``)
base      func     FF      5.8 (``tl_tx_data[63]``)               44.6 (``tl_rx_data[969]``)
base      shift    SS      31.1 (``tl_tx_data[441]``)             88.7 (``tl_rx_data[969]``)
base      shift    TT      19.4 (``tl_tx_data[63]``)              61.4 (``tl_rx_data[969]``)
base      shift    FF      5.8 (``tl_tx_data[63]``)               44.6 (``tl_rx_data[969]``)
final     func     SS      29.8 (``rst_n``)                       93.5 (``phy_tx_data[435]``)
final     func     TT      23.4 (``phy_rx_data[239]``)            65.9 (``tl_rx_data[944]``)
final     func     FF      12.2 (``phy_rx_data[239]``)            49.7 (``tl_rx_data[944]``)
final     shift    SS      29.8 (``rst_n``)                       93.5 (``phy_tx_data[435]``)
final     shift    TT      23.4 (``phy_rx_data[239]``)            65.9 (``tl_rx_data[944]``)
final     shift    FF      12.2 (``phy_rx_data[239]``)            49.7 (``tl_rx_data[944]``)
========  =======  ======  =====================================  ======================================

These figures are from run r37. The shift mode leaves the same hold slack as the functional mode:
both have minimum port delays of 0 from the same mean-arrival reference, and the same registers.

The resolved constraints in the views (``culantro_rpl_MODE_CORNER.sdc``) keep the reference pins, and
those pins are registers inside the block, chosen per corner. A top that reads the block as a model
should use the budgets of this table against its own clock arrival at the neighbours instead.

Resets
------

Both resets are synchronous and active low. ``rst_n`` belongs to ``clk`` and ``ring_rst_n`` to
``ring_clk``, and each must meet its budget above.

==============  ========================  ===============================================
reset           minimum length            what it must cover
==============  ========================  ===============================================
``rst_n``       4 ``clk`` cycles          the registered reset copies and the core side of
                                          both ring handshakes
``ring_rst_n``  4 ``ring_clk`` cycles     the ring's synchronizers and the core's answer to
                                          a withdrawn request
==============  ========================  ===============================================

No order is needed. The two may be asserted together, and either may start or end in any cycle of the
other clock. A core reset withdraws ``phy_tx_valid`` and ``tl_rx_valid`` at once, even between the two
beats of a flit, so the PHY and the TL next to each copy must drop a beat 0 whose valid was withdrawn by
reset. The register values after reset are in the interface document (Interface, sections Registers and Resets).

Register ring
-------------

The ring nodes of the eight copies form one daisy chain on ``ring_clk``: ``ring_out_valid`` and
``ring_out_data`` of one copy go to ``ring_in_valid`` and ``ring_in_data`` of the next, and the last
copy returns to the ring master. A node has no address strap. A frame is a header word and a data word.
Each node passes every word on two ``ring_clk`` cycles later, acts on a write or read frame whose hop
count (header bits 13 to 8) is zero, and decrements the hop count of any other write or read frame. So
the master reaches the copy that stands *n* nodes after it with hop count *n*, and the answer comes
back as a response frame after all eight nodes, 16 ring cycles plus the wires.

=======  =================================  ==========================================
bits     field                              value
=======  =================================  ==========================================
15..14   command                            1 write, 2 read, 3 response, 0 none
13..8    hop count                          0 for the first node after the master
7..0     register address                   as in the interface document (Registers)
=======  =================================  ==========================================

Scan
----

Each copy has 40 chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 37 hold ``clk`` flops
and chains 38 and 39 hold ``ring_clk`` flops, at most 450 flops a chain. ``scan_en`` high selects
shift in every flop, and both clocks shift at 10 ns (the ``shift`` mode and its models). ``scan_en``
must be low in functional operation, which is how the functional constraints time the block. The
chain order is written by the layout to ``scan_chains.txt`` in each revision's layout folder, and the
top's test tools take it from there; ``make scan-check`` shifts a pattern through every chain of the
routed netlist.

A top that times the copies flat in OpenSTA in shift mode should not hold ``scan_en`` at 1 on the
block's port alone: OpenSTA then passes no rising clock edge through the 106 clock gates of each copy
(their Liberty gives the SE = 1 case a falling-edge arc only), and every register behind them goes
untimed without a warning. Holding the enable at the SE pins of the scan flops and leaving the gates'
SE pins open times them as sign-off does (Own checks, section Pin file and timing model checks).

Revisions
---------

The base and the final revision have the same ports, the same pin file, and the same outline, macros
and supply grid (sign-off frozen and ``make check-frozen``). A top built with the base's LEF takes the
final's block without change of floorplan or routing.

They differ in what a received selective NAK does. In the base, a selective NAK of K acts as a NAK of
K-1 and starts a full replay. In the final revision it retires the flits older than K and resends flit
K alone (Interface, section Final revision: selective replay). Port timing differs by the clock
insertion and the model figures given on this page; behaviour at the ports is otherwise the same.

Timing models
-------------

The Liberty models, one per mode and corner, are written from the routed block, each in a session
with one corner's libraries and sign-off's extraction, from the constraints less their driving cell.
``make check-models`` (``flow/check_models.tcl``) compares them at 31 ports (39 in shift, with the scan
ports) with the block's own timing: the routed netlist, sign-off's extraction and the mode's
constraints, with the clock uncertainty taken out, since the top adds its own. At each port it compares
the setup and hold constraints of an input, or the late and early clock-to-output delays of an output
at the model's pin capacitance plus the 5 fF load, both edges. A model figure may be pessimistic by up
to 28 ps and optimistic by up to 5 ps, and a figure that only the model or only the block has fails.
Each input is timed twice on the block: as sign-off times it, with the neighbour's BUFx2 driving the
pin's wire, and as the model was written, with a ramp of the same slew at the pin. In shift mode the
block is timed with its clock gates open, as sign-off times it (Own checks, section Pin file and timing
model checks). ``make test-check-models`` gives the check a model with one arc scaled by 0.9 and a
shift model without one port's arcs, and sees it fail on each.

Results of run r37's ``make check-models`` (figures compared, outside the bounds, explained by the
pin's wire, and the largest optimism among those):

========  =========  ========  =======  ====================  =======
revision  set        compared  outside  by the pin's wire     verdict
========  =========  ========  =======  ====================  =======
base      func SS    124       8        8, 13.95 ps           pass
base      func TT    124       7        7, 13.24 ps           pass
base      func FF    124       6        6, 12.65 ps           pass
base      shift SS   156       8        8, 13.95 ps           pass
base      shift TT   156       7        7, 13.24 ps           pass
base      shift FF   156       6        6, 12.65 ps           pass
final     func SS    124       6        6, 51.04 ps           pass
final     func TT    124       6        6, 45.25 ps           pass
final     func FF    124       6        6, 42.41 ps           pass
final     shift SS   156       6        6, 51.04 ps           pass
final     shift TT   156       6        6, 45.25 ps           pass
final     shift FF   156       6        6, 42.41 ps           pass
========  =========  ========  =======  ====================  =======

The check passes on every set of both revisions.

The check has since been made strict (Own checks, section Pin file and timing model checks): it
compares every data port, 4,233 a set, and a figure outside the bounds fails whatever its cause.
Run on release 1.0's models it fails every set of both revisions, 2,910 figures at SS in the base
and 3,482 in the final, all at inputs: the worst hold constraints are 55.4 ps (``phy_rx_data[33]``,
base) and 57.5 ps (``tl_tx_data[999]``, final) below the block's at SS, on pins with up to 32 fF of
wire to their first cell. The figures above therefore understate the optimism of the 1.0 models at
the long-wired inputs, and a top that uses them must time hold flat at the bus inputs.

What the comparison shows, and what the top should do about it:

* The outputs' clock-to-output delays agree with the block within 2.2 ps in both revisions. On
  a ramp at the pin the inputs' setup and hold constraints lie from 1.6 ps optimistic (``scan_in[38]``
  setup, shift TT) to 15.8 ps pessimistic (``tl_tx_valid`` hold, SS) in the base, and from 1.4 ps
  optimistic to 9.0 ps pessimistic (``phy_tx_ready`` hold, SS) in the final. Pessimism costs the top
  margin only.
* The shift models equal the functional ones within 0.1 ps (the model writer times the same
  registers in both modes), and so does the block in shift mode once its clock gates pass the clock.
  Until run r37 the check timed the shift mode with ``scan_en`` held at 1 on the port, which makes
  OpenSTA stop the clock at every gate; it then read the final's ``ring_rst_n`` 75 ps below the model
  (the path to the ring node's shadow registers, which sign-off times, was missing) and had no path at
  eleven ports a set. That was the check's error, not the model's.
* Under the neighbour's driver, inputs with a long wire from the pin to their first cell have a hold
  constraint in the model below the block's: in the base up to 13.95 ps (``phy_rx_data[0]``, also
  ``phy_rx_data[1023]``, ``phy_rx_valid`` and ``tl_tx_data[0]``), in the final up to 51.0 ps at SS
  (``phy_rx_data[0]``, whose pin drives 29 fF of wire to a hold buffer, and ``phy_rx_data[1023]``);
  on a ramp the two agree within 1.4 ps. The model represents the pin as a capacitance and its wire as a
  ramp, while sign-off's timer folds the wire into the driver's delay. A top that times the block with
  the models must keep that much hold margin at those inputs, or time hold flat with the netlist and
  extraction. The block's own hold slack at its inputs (above) does not cover it at every corner.
* The clock-to-output arcs are nominal delays; OpenSTA at the top applies its cell derate to them,
  which gives the block's derated figure. A top without a derate on the block must add 5% itself.
* No compared path goes through an SRAM. Paths through the SRAM rest on its typical-only view, with
  twice the cell derate; such figures are estimates at SS and FF. The models leave out exceptions given
  with ``-through`` or ``-to``, such as the ring's ``set_max_delay`` bounds, which stay inside the
  block.
* Before r34 the output ports ``tl_rx_type`` shared their net with ``tl_rx_data[865:864]``, and the
  late clock-to-output arc of ``tl_rx_type[1]`` came out 375 ps above the block (907 against 532 ps at
  SS in the r33 base). Since r34 every output whose net feeds cells inside the block is driven by a
  buffer of its own (Floorplan, section Hand-off views), and the arc agrees.

Hand-off files
--------------

``make views`` writes the views of both revisions: the base's to ``build/views`` and the final's to
``build/final/views`` (``make views-revision`` or ``make REVISION=final views-revision`` writes one).
``make signoff`` writes them too, after each revision's sign-off. Both folders hold the same files:

========================================  ===========================================================
file                                      content
========================================  ===========================================================
``culantro_rpl.lef``                      abstract: size, signal and supply pins, obstruction over the
                                          die
``culantro_rpl.pins``                     pin file: name, edge, layer and box of each signal pin; the
                                          same for both revisions
``culantro_rpl_func_SS.lib``              timing model, functional mode, slow corner (SS)
``culantro_rpl_func_TT.lib``              timing model, functional mode, typical corner (TT)
``culantro_rpl_func_FF.lib``              timing model, functional mode, fast corner (FF)
``culantro_rpl_shift_SS.lib``             timing model, scan shift at 10 ns, slow corner
``culantro_rpl_shift_TT.lib``             timing model, scan shift, typical corner
``culantro_rpl_shift_FF.lib``             timing model, scan shift, fast corner
``culantro_rpl_MODE_CORNER.sdc``          the mode's constraints as resolved on the routed block, one
                                          file for each of the six models
``culantro_rpl_MODE_CORNER_model.sdc``    the constraints less the driving cell, from which the model
                                          was written; for reference
``MODE_CORNER.log``                       log of the session that wrote the model
``culantro_rpl.v``                        routed netlist
``culantro_rpl.spef``                     sign-off's extraction of the routed block (one set of rules
                                          serves all three corners, and the views target checks that
                                          the three files are equal)
``culantro_rpl.def``                      routed layout
``culantro_rpl.gds``                      layout with the kit's cells, the SRAMs as empty cells
========================================  ===========================================================

The scan chain order of release 1.0 is ``scan_chains.txt`` in ``build/layout`` and
``build/final/layout``; since run r40 the layout orders the chains again along the clock tree and
writes the routed order to ``4_cts_scan_chains.txt`` beside it. The model
check's full tables are in ``build/checks/models`` and ``build/final/checks/models`` (``check.log``).
