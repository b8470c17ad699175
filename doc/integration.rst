Integration
===========

Culantro-RPL is one flat hard block of 311.904 by 92.070 um, and a root complex places eight copies of
it, one per x16 root port. Every flit port sits on the south edge; the ring, reset and scan ports sit
on the west edge; the supply pins are on M9 over the whole block. This page gives what the top level
needs to place the copies, feed them, clock them and close timing to them. Unless a line says
otherwise, every figure comes from run r42, the run of release 1.1 (``make release``: ``make signoff``
on a clean clone of commit ``4f22304``, then ``signoff run --release`` on both configurations; see the
run record, section r42), and where the two revisions differ both are given. Release 1.0 (run r37)
had the same pins, outline, macros and grid, and other views.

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
(beyond 0.5 nm); in r42 both comparisons found the 4,235 pins equal.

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
base        VDD   1.67%     11.7 mV, cell ``load_slew8961`` at (88.641, 2.700)  0.56
base        VSS   1.67%     11.7 mV, SRAM 4 at (124.332, 48.624) um             0.56
final       VDD   1.60%     11.2 mV, cell ``_32848_`` at (82.863, 2.700) um     0.53
final       VSS   1.67%     11.7 mV, SRAM 4 at (124.332, 48.624) um             0.56
==========  ====  ========  ==================================================  =======================

So the top's grid down to the M9 pins may drop at most 3% less the block's share at each copy, on each
rail: 1.33% on VDD and 1.33% on VSS for the base, 1.40% and 1.33% for the final.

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
base      clk        SS      280.7              155.3 to 301.3           +19.0 ps (6,258 registers)
base      clk        TT      210.5              125.0 to 227.4           +15.7 ps
base      clk        FF      171.1              107.5 to 186.6           +13.5 ps
base      ring_clk   SS      150.1              148.8 to 152.9           +2.9 ps (200 registers)
base      ring_clk   TT      110.5              108.6 to 111.8           -1.8 ps
base      ring_clk   FF      88.6               86.3 to 89.7             -2.4 ps
final     clk        SS      308.1              161.7 to 325.8           +10.5 ps (6,264 registers)
final     clk        TT      232.3              129.5 to 248.9           +9.1 ps
final     clk        FF      189.9              111.1 to 205.9           +8.9 ps
final     ring_clk   SS      158.4              154.9 to 160.1           -3.5 ps
final     ring_clk   TT      116.6              113.6 to 118.3           -3.0 ps
final     ring_clk   FF      93.5               89.9 to 95.4             -3.6 ps
========  =========  ======  =================  =======================  ============================

The port registers, which launch and capture every flit port, stay within the figure of the last
column of the mean arrival; sign-off's limit for that spread is 47 ps on ``clk`` and 200 ps on
``ring_clk``. The eight SRAMs are clocked ahead of the flops that launch their inputs (the SRAM clock
lead), by at least 53.8 ps (base) and 67.4 ps (final) at FF. Release 1.0's trees were shorter: its
mean arrivals at SS were 260.1 ps (base) and 275.0 ps (final).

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
base      func     SS      24.5 (``phy_tx_ready``)                99.2 (``ring_out_data[8]``)
base      func     TT      12.5 (``ring_in_data[4]``)             66.0 (``ring_out_data[8]``)
base      func     FF      4.9 (``ring_in_data[4]``)              47.3 (``ring_out_data[8]``)
base      shift    SS      24.5 (``phy_tx_ready``)                99.2 (``ring_out_data[8]``)
base      shift    TT      12.5 (``ring_in_data[4]``)             66.0 (``ring_out_data[8]``)
base      shift    FF      4.9 (``ring_in_data[4]``)              47.3 (``ring_out_data[8]``)
final     func     SS      25.4 (``phy_rx_data[650]``)            93.4 (``tl_rx_data[748]``)
final     func     TT      14.0 (``phy_rx_data[708]``)            62.9 (``tl_rx_data[100]``)
final     func     FF      6.0 (``phy_rx_data[708]``)             44.8 (``tl_rx_data[100]``)
final     shift    SS      25.4 (``phy_rx_data[650]``)            93.4 (``tl_rx_data[748]``)
final     shift    TT      14.0 (``phy_rx_data[708]``)            62.9 (``tl_rx_data[100]``)
final     shift    FF      6.0 (``phy_rx_data[708]``)             44.8 (``tl_rx_data[100]``)
========  =======  ======  =====================================  ======================================

The shift mode leaves the same hold slack as the functional mode:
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
layout orders the chains along the clock tree once it is built and writes the order to
``4_cts_scan_chains.txt`` in each revision's layout folder, and the top's test tools take it from
there; ``make scan-check`` shifts a pattern through every chain of the routed netlist in that order.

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
``make check-models`` (``flow/check_models.tcl``, Own checks, section Pin file and timing model
checks) compares every data port of each model with the block's own timing: the routed netlist,
sign-off's extraction and the mode's constraints with the neighbour's BUFx2 on the inputs, less the
clock uncertainty, which the top adds itself. At an input it compares the setup and hold
constraints, at an output the late and early clock-to-output delays, both edges. A model figure may
be up to 28 ps pessimistic and up to 5 ps optimistic, and any figure outside these bounds fails,
whatever its cause.

Results of run r42, with 16,928 figures compared in each set. Every worst optimism is at an input's
hold constraint:

========  =========  =======  ===========================================  =======
revision  set        outside  worst optimism                               verdict
========  =========  =======  ===========================================  =======
base      func SS    3,570    60.22 ps (``tl_tx_data[542]``)                fail
base      func TT    3,462    49.83 ps (``tl_tx_data[448]``)                fail
base      func FF    3,262    45.61 ps (``tl_tx_data[408]``)                fail
final     func SS    3,743    56.31 ps (``tl_tx_data[688]``)                fail
final     func TT    3,640    46.51 ps (``phy_rx_data[82]``)                fail
final     func FF    3,450    42.47 ps (``phy_rx_data[82]``)                fail
========  =========  =======  ===========================================  =======

Each shift set gives the counts and extremes of the functional set at its corner. Release 1.0's
models fail the same check, with 2,910 (base) and 3,482 (final) figures outside the bounds at SS and
up to 55.4 and 57.5 ps of optimism.

What the comparison shows, and what the top should do about it:

* Every figure outside the bounds is at an input. The outputs' clock-to-output delays agree with the
  block within 2.4 ps in both revisions.
* At an input whose pin drives a long wire, the model's hold constraint is below the block's, and
  its setup constraint above it by about as much. The model represents the pin by a capacitance,
  and under the neighbour's BUFx2 that lumped load takes longer to drive than the routed net, whose
  resistance shields part of its capacitance from the driver. The error grows with the wire: on run r40's
  base at SS it stayed under 2.5 ps on the pins with less than 4 fF of wire, and above 12 fF it
  exceeded 5 ps in all but one of 1,688 hold figures (run record, section r41). The bus registers and their hold buffers sit tens of microns from their pins, and
  the pins under the SRAM pairs are routed round the SRAMs. A top that times the block with the
  models must therefore time hold at the bus, scan and ring inputs flat, with the netlist and
  extraction, or keep the worst optimism of the table as hold margin there. The pessimism on the
  setup side costs the top margin only.
* The shift models equal the functional ones within 0.1 ps (the model writer times the same
  registers in both modes), and so does the block in shift mode once its clock gates pass the clock.
* The clock-to-output arcs are nominal delays; OpenSTA at the top applies its cell derate to them,
  which gives the block's derated figure. A top without a derate on the block must add 5% itself.
* Paths through an SRAM rest on its typical-only view, with twice the cell derate; such figures are
  estimates at SS and FF. The models leave out exceptions given with ``-through`` or ``-to``, such as
  the ring's ``set_max_delay`` bounds, which stay inside the block.
* Every output whose net feeds cells inside the block is driven by a buffer of its own (Floorplan,
  section Hand-off views), so the neighbour's load does not reach the inner paths.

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

The scan chain order is ``4_cts_scan_chains.txt`` in ``build/layout`` and ``build/final/layout``
(release 1.0 had its chains in location order, in ``scan_chains.txt``). The model check's full tables
are in ``build/checks/models`` and ``build/final/checks/models`` (``report.txt``, with every figure in
the ``.records`` files).
