Integration
===========

Culantro-RPL is one flat hard block of 311.904 by 92.070 um, and a root complex places eight copies of
it, one per x16 root port. Every flit port sits on the south edge; the ring, reset and scan ports sit
on the west edge; the supply pins are on M9 over the whole block. This page gives what the top level
needs to place the copies, feed them, clock them and close timing to them. Unless a line says
otherwise, every figure comes from run r47, the run of release 1.2 (``make release``: ``make signoff``
on a clean clone of commit ``c9f5664``, then ``signoff run --release`` on both configurations; see the
run record, section r47), and where the two revisions differ both are given. Releases 1.1 (run r42)
and 1.0 (run r37) had the same pins, outline, macros and grid, and other views.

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
(beyond 0.5 nm); in r47 both comparisons found the 4,235 pins equal.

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
base        VDD   2.22%     15.5 mV, clock root ``clkbuf_0_clk`` at             0.74
                            (153.144, 9.720) um
base        VSS   1.75%     12.3 mV, clock root ``clkbuf_0_clk`` at             0.58
                            (153.144, 9.990) um
final       VDD   2.02%     14.1 mV, clock root ``clkbuf_0_clk`` at             0.67
                            (154.062, 10.800) um
final       VSS   1.67%     11.7 mV, SRAM 4 at (124.332, 48.624) um             0.56
==========  ====  ========  ==================================================  =======================

So the top's grid down to the M9 pins may drop at most 3% less the block's share at each copy, on each
rail: 0.78% on VDD and 1.25% on VSS for the base, 0.98% and 1.33% for the final. Release 1.1 left
the top 1.33% on both rails of the base: the isolation buffers of four SRAM clock branches now stand
beside the clock root and make its spot the worst (Floorplan, section Clock tree).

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
base      clk        SS      281.7              167.6 to 297.6           +15.9 ps (6,254 registers)
base      clk        TT      211.6              133.8 to 226.5           +13.1 ps
base      clk        FF      172.2              107.7 to 186.3           +12.5 ps
base      ring_clk   SS      146.6              144.7 to 152.0           +5.4 ps (200 registers)
base      ring_clk   TT      109.0              107.6 to 113.6           +4.6 ps
base      ring_clk   FF      88.3               86.5 to 92.3             +4.0 ps
final     clk        SS      277.3              149.8 to 310.6           +33.2 ps (6,275 registers)
final     clk        TT      204.4              111.2 to 236.1           +31.7 ps
final     clk        FF      163.9              87.8 to 194.4            +30.5 ps
final     ring_clk   SS      160.0              157.8 to 165.6           +5.6 ps
final     ring_clk   TT      117.7              116.2 to 121.2           +3.5 ps
final     ring_clk   FF      94.2               92.2 to 96.3             +2.1 ps
========  =========  ======  =================  =======================  ============================

The port registers, which launch and capture every flit port, stay within the figure of the last
column of the mean arrival; sign-off's limit for that spread is 47 ps on ``clk`` and 200 ps on
``ring_clk``. The eight SRAMs are clocked ahead of the flops that launch their inputs (the SRAM clock
lead), by at least 53.0 ps (base) and 54.0 ps (final) at FF. The mean arrivals at SS were 280.7 ps
(base) and 308.1 ps (final) in release 1.1 and 260.1 and 275.0 ps in release 1.0.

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
base      func     SS      27.6 (``phy_rx_data[905]``)            106.1 (``ring_out_data[15]``)
base      func     TT      20.3 (``phy_rx_data[905]``)            71.5 (``ring_out_data[15]``)
base      func     FF      13.5 (``phy_rx_data[905]``)            47.4 (``phy_tx_data[183]``)
base      shift    SS      27.6 (``phy_rx_data[905]``)            106.1 (``ring_out_data[15]``)
base      shift    TT      20.3 (``phy_rx_data[905]``)            71.5 (``ring_out_data[15]``)
base      shift    FF      13.5 (``phy_rx_data[905]``)            47.4 (``phy_tx_data[183]``)
final     func     SS      26.3 (``phy_rx_data[905]``)            81.1 (``tl_rx_data[825]``)
final     func     TT      14.5 (``ring_in_data[4]``)             54.1 (``tl_rx_data[825]``)
final     func     FF      3.7 (``tl_tx_data[776]``)              38.5 (``tl_rx_data[825]``)
final     shift    SS      26.3 (``phy_rx_data[905]``)            81.1 (``tl_rx_data[825]``)
final     shift    TT      14.5 (``ring_in_data[4]``)             54.1 (``tl_rx_data[825]``)
final     shift    FF      3.7 (``tl_tx_data[776]``)              38.5 (``tl_rx_data[825]``)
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
Each input pin's capacitance is written as the extraction gives it: the boundary buffer's input and
the wire from the pin to it. ``make check-models`` (``flow/check_models.tcl``, Own checks, section
Pin file and timing model checks) compares every data port of each model with the block's own
timing: the routed netlist, sign-off's extraction and the mode's constraints with the neighbour's
BUFx2 on the inputs, less the clock uncertainty, which the top adds itself. At an input it compares
the setup and hold constraints, at an output the late and early clock-to-output delays, both edges.
A model figure may be up to 28 ps pessimistic and up to 5 ps optimistic, and any figure outside
these bounds fails, whatever its cause.

Results of run r47, with 16,928 figures compared in each set. Every worst optimism is at an input's
hold constraint:

========  =========  =======  ===========================================  =======
revision  set        outside  worst optimism                               verdict
========  =========  =======  ===========================================  =======
base      func SS    0        4.23 ps (``phy_rx_data[156]``)                pass
base      func TT    0        3.93 ps (``phy_rx_data[237]``)                pass
base      func FF    0        3.64 ps (``phy_rx_data[156]``)                pass
final     func SS    0        2.77 ps (``tl_tx_data[710]``)                 pass
final     func TT    0        2.73 ps (``tl_tx_data[710]``)                 pass
final     func FF    0        2.48 ps (``tl_tx_data[710]``)                 pass
========  =========  =======  ===========================================  =======

Each shift set gives the counts and extremes of the functional set at its corner. The first build of
release 1.2 (run r45) had 4 figures a set outside the bounds in the base, at ``phy_rx_data[237]`` and
``phy_rx_data[241]`` (up to 12.84 ps optimistic at SS), whose pin nets were 71 and 72 um long; its
final revision is the same layout as r47's. Release 1.1's models had 3,570 (base) and 3,743 (final) figures outside the bounds at SS, up to 60.2 and 56.3 ps
optimistic.

What the comparison shows, and what the top should do about it:

* Every input but the clocks drives one buffer in the nearest free row place to its pin (Floorplan,
  section Boundary buffers), and the router keeps the pin's net short, so the model's lumped pin
  capacitance stands for a short wire: 14 um of wire at the median in both revisions, at most 36 um
  (base) and 26 um (final), and under 7.2 fF on every input pin net (``make pin-nets``).
* The model's error at an input grows with that wire: the model represents the pin by a capacitance,
  and under the neighbour's BUFx2 that lumped load takes longer to drive than the routed net, whose
  resistance shields part of it, so the model's hold constraint lies below the block's. At the 71 um
  pin nets of run r45 that was 12.8 ps at SS; within the wire of r47 it stays under 4.3 ps, inside
  the bound of 5 ps. A top can time the block from the models at every port, and needs no flat hold
  timing at the inputs.
* The pessimism on the setup side costs the top margin only.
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
the ``.records`` files), and the routed wire of every input pin's net in ``build/checks/pin_nets.txt``
and ``build/final/checks/pin_nets.txt`` (``make pin-nets``).
