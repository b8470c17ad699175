Floorplan
=========

Culantro-RPL is one flat block with eight fakeram_256x128 SRAMs standing in a row under its north
edge and every flit port on its south edge. The layout scripts are in ``flow/`` and are run from
``flow/layout.mk``, one stage a target, each leaving a database and a DEF in ``build/layout``:

==================  =====================  ==============================================
target              database               step
==================  =====================  ==============================================
``floorplan``       ``2_floorplan``        outline, macros, pins, taps, power grid, scan flops
``place-global``    ``3_global``           global placement, scan chains, placed netlist
``place``           ``3_place``            repair, legal placement, congestion, picture
``cts``             ``4_cts``              clock trees, SRAM clocks, chain order, repair
``global-route``    ``5_1_grt``            global route and repair on routed wires
``route``           ``5_2_route``          detailed route, antenna check
``fill``            ``5_3_fill``           filler cells, supply connections
``eco``             ``6_eco``              router DRC pass, timing repair on extracted wires
``final``           ``final``              final database, DEF and netlist, GDS, picture
``views``           ``build/views``        hand-off views (see Hand-off views)
==================  =====================  ==============================================

A stage is run again when the content of its inputs changes (scripts, settings, constraints, the
database before it and the version of the router), not when only their dates do. The settings are
in ``flow/setup.tcl``, by stage. The figures on this page name the run in ``runs/`` that made them
(``runs/runs.csv`` has all of them). The RTL changed during this work, so the runs do not all have
the same netlist: the outline comes from the first synthesized netlist (32,760 cells, 15,141 flops,
106 clock gates), and runs r21 to r28 from later ones (32,783 cells, 15,143 flops).

Outline
-------

The core holds the SRAMs plus the synthesized base netlist, with every flop counted as its scan
flop, at 44% utilization. ``make outline`` measures 7,091.8 um2 of cells:

.. math::

   A_{core} = 8 \times 16.72 \times 84 + \frac{A_{cells}}{0.44}
            = 11{,}235.8 + \frac{7{,}091.8}{0.44} = 27{,}353.5\ \mu m^2

At 3.5:1 that is 88.40 um high. The height is snapped to whole rows (0.27 um) such that the core
top also lies on the 0.048 um M4 grid, because the SRAMs sit flush with the core top and their pins
must meet the M4 tracks. With the core starting 9 rows (2.43 um) above the die origin, the row
count plus 9 must be a multiple of 8, which gives 327 rows (88.29 um). The width, 27,353.5 / 88.29
= 309.81 um, is snapped to 0.216 um (four sites) as 309.744 um. This outline is frozen, and the
final revision keeps it.

=========================  ======================
core                       309.744 x 88.290 um
core origin in the die     (1.08, 2.43) um
die                        311.904 x 92.070 um
aspect ratio               3.51
utilization (definition)   44.02%
strip under the SRAMs      4.29 um
=========================  ======================

Macros
------

The SRAMs are upright and flush with the north core edge. From west to east there is a single
macro at the west core edge (MY, pins east), three back-to-back pairs (west macro R0, east macro
MY) and a single macro at the east core edge (R0, pins west), so every pin edge faces one of four
streets. Both orientations keep the read-data pins in the lower half, nearest the port logic.

The pair positions come from ``flow/cut_demand.py``. It reads the floorplan DEF and counts, at
every vertical cut (0.25 um apart), the nets that must cross it horizontally against the free
horizontal tracks there: M2, M4 and M6 in a street, and only M6 plus the strip below the macro over
an SRAM, each less the tracks that supply straps and rails cover. The demand model is:

* every transmit bit runs from its TL pin to the street at its SRAM's pin edge (where its ingress,
  queue and egress registers sit) and on to its PHY pin,
* every receive bit runs from its PHY pin to its TL pin,
* a port pin under an SRAM first runs to the nearer side of that SRAM or pair, where its port
  register sits,
* each SRAM has 11 control nets (address, enables, clock) from the block centre.

A search with every street at least 22 um wide, which is the room that the transmit registers of two
128-bit SRAM faces need at the placement density, gave pairs at 38.718, 94.176 and 149.580 um (worst
cut 62.8%). That floorplan placed streets 2 and 3 full from top to bottom while the wide street
stayed a third empty, and global routing overflowed on M6 at the foot of the SRAM 2 and SRAM 3 pin
edges, where the detailed route then kept 1 to 3 markers (runs r20 to r25). Streets 2 and 3 are
therefore 26 um wide, taken from the wide street, and street 1, which had room to spare, stays at 22
um. The same search with every street at 26 um gives a worst cut of 71.5%, and this choice 65.0%
(``flow/cut_demand.py --pairs``). The result, in core coordinates:

=========  ===========  ===========  ==========================
column     x (um)       orientation  beat bits stored
=========  ===========  ===========  ==========================
SRAM 0     0.000        MY           127..0
SRAM 1     38.718       R0           255..128
SRAM 2     55.438       MY           383..256
SRAM 3     98.172       R0           511..384
SRAM 4     114.892      MY           639..512
SRAM 5     157.626      R0           767..640
SRAM 6     174.346      MY           895..768
SRAM 7     293.024      R0           1023..896
=========  ===========  ===========  ==========================

Macro *k* is the replay buffer's SRAM *k* and stores beat bits 128k+127 to 128k, with beat bit
128k+j on its ``wd_in[j]`` and ``rd_out[j]``. The SRAMs are found by instance name in dictionary
order, so the replay buffer's instance names must sort in bank order. The fourth street, from
191.1 to 293.0 um, is the wide one: it stands over the upper half of the PHY receive pins and over
the TL receive pins (SRAMs 5 and 6 cover the rest of the PHY receive pins), and holds the receive
path and the registers of SRAMs 6 and 7.

Per-cut demand of this floorplan (``build/layout/2_cut_demand.txt``):

=======  =========  ========  ======  ======  =====
region   from (um)  to (um)   demand  tracks  load
=======  =========  ========  ======  ======  =====
SRAM 0   0.00       16.72     219     1570    13.9%
street   16.72      38.72     502     5136    9.8%
SRAM 1   38.72      55.44     977     1550    63.0%
SRAM 2   55.44      72.16     969     1550    62.5%
street   72.16      98.17     1057    5101    20.7%
SRAM 3   98.17      114.89    775     1530    50.7%
SRAM 4   114.89     131.61    791     1570    50.4%
street   131.61     157.63    823     5136    16.0%
SRAM 5   157.63     174.35    1007    1550    65.0%
SRAM 6   174.35     191.07    999     1550    64.5%
street   191.07     293.02    1291    5101    25.3%
SRAM 7   293.02     309.74    218     1570    13.9%
=======  =========  ========  ======  ======  =====

The model counts only the nets that cross a cut, so it says little about where the placed logic
crowds. The router's routability check on the placed design (run r02) forecast 3,668 markers for a
first detailed pass, 0.8 a net where they lie, and 1,575 of them in the lower west corner of the
wide street, beside the read-data pins of SRAM 6. There the receive path, the TL receive buffer and
the SRAM 6 transmit registers pack together at the placement density of 0.80, while the upper east
part of the street stays empty. Routing over SRAMs 5 and 6 is light. A partial blockage at 60% over
that corner cut the forecast there to 584 but cost 39 ps of slack at placement (run r03), and
detailed routing closes without it (0 markers after 8 iterations), so it is not used. It is the
first change to make if a later netlist fails to route there.

Rows are cut 1.5 um from every pin edge, and no rows are made in the strip under the SRAMs, which
carries only pin escapes.

Pins
----

``flow/pins.tcl`` places every port by querying the design's ports against the group patterns in
``flow/setup.tcl``, buses in ascending bit order. The south edge holds 4,117 pins at an even pitch
of 0.0752 um (13.3 per micron), alternating M5 and M7, each on its layer's nearest track:

===========================  =======  ===========================
group                        pins     x range (um, core)
===========================  =======  ===========================
TL transmit                  1029     0 to 77.4
PHY transmit                 1027     77.4 to 154.7
PHY sideband and ``clk``     4        154.7 to 155.0
PHY receive                  1028     155.0 to 232.3
TL receive                   1029     232.3 to 309.7
===========================  =======  ===========================

The west edge holds the ring, reset and scan ports (118 pins) from the bottom up at 0.192 um,
alternating M4 and M6. Pins above the strip lie behind the west SRAM, whose obstruction covers M1
to M4, so those stay on M6. No pins go on the north or east edge.

Power grid
----------

==========  ========================  ======================================
layer       shape                     purpose
==========  ========================  ======================================
M1, M2      0.018 um rails            cell rows
M5          0.12 um, 5.4 um pitch     takes the rails up in the streets
M6          0.288 um, 10.8 um pitch   mesh in the streets
M5 on SRAM  0.12 um, 4.32 um pitch    picks up the SRAMs' M4 supply bars
M6 on SRAM  0.288 um, 21.6 um pitch   joins the SRAM straps to M7
M7          0.544 um, 10.8 um pitch   reaches M8, at least one of each net
                                      over every SRAM
M8, M9      1.6 um, 10.8 um pitch     block supply, pins on M9
==========  ========================  ======================================

The pitch is that of one net, with the VSS strap beside the VDD strap. The M6 straps over the SRAMs
are half as dense as in the streets, since M6 is the only horizontal signal layer there. The vias
from M6 to M7 use a cut pitch of 0.078 um and those from M8 to M9 0.114 um, to meet the via spacing
rules.

Sign-off feeds each net at its M9 pins and takes every SRAM at 4 mW, drawn at the macro's centre. On
the first grid (M5 at 10.8 um, M7 to M9 at 21.6 um) SRAM 3, which stood between two M7 straps,
dropped 93 mV on VDD and 117 mV on VSS, and the channel between SRAMs 2 and 3 about 30 mV (run r23,
against 21 mV allowed). ``make ir-estimate`` ranks grids before a layout run. It rebuilds the grid
of ``PDN_FILE`` on the tree database and solves both nets with the placement's own power at 10%
activity, 4 mW an SRAM, the platform's layer resistances and the M9 pins as feeds. Its figures are
not sign-off's, but they order the candidates. On the tree database of run r26:

==========================================  ==============  ==============
grid                                        worst VDD (mV)  worst VSS (mV)
==========================================  ==============  ==============
first grid                                  266 (SRAM 4)    268 (SRAM 4)
M7 to M9 at 10.8 um                         19.2            16.8
and M5 at 5.4 um                            10.8            12.5
and M6 on SRAM at 10.8 um                   9.3             8.5
==========================================  ==============  ==============

On the first grid it is SRAM 4 here, since the pairs moved (see Macros), that stands between two
M7 straps. The last step takes M6 tracks over the SRAMs for 1.5 to 4 mV and is not used.

Sign-off on the third grid (run r26) read 2.69% on VDD and 2.19% on VSS, worst at the foot of street
2, where the cell rails end at SRAM 2's halo 4.6 um from the next M5 strap. With the cell powers of
that sign-off run (``INSTANCE_POWER``, its table of instances) on the r26 routed block, the estimate
read 20.8 and 16.7 mV for that grid, and 13.2 and 12.5 mV with the M5 straps offset by 3.672 um
instead of 2.7 um, which puts one within 1.7 um of the end of every rail at the same strap count
(the rails end 1.5 um from a pin edge). That grid is the one adopted, and sign-off reads 1.55% on
VDD and 1.67% on VSS on it (run r28).

Signal routing uses M2 to M7 (M1 only for pin access), clock routing M4 to M7. Tap cells
(TAPCELL_ASAP7_75t_R) are placed by ``tapcell`` at a distance of 25 um and as end caps at every row
end, including the rows beside the SRAMs.

Scan
----

After the floorplan every plain flop (DFFHQNx\ *n*) is replaced by its scan flop (SDFHx\ *n*,
same drive and threshold voltage) with ``SE`` on ``scan_en``. SDFH has only a QN output, so every
link inverts. After the first global placement the flops of each clock are cut into vertical slabs
by position, one slab a chain, and each slab is walked up and down in columns of 100 flops. Chains
0 to 37 are on ``clk`` and 38 and 39 on ``ring_clk``. A flop's clock is traced through clock gates
and buffers to its port, so no chain mixes clocks. A flop whose D input comes, through at most
three gates, from a flop on the other clock is a synchronizer's first stage, and is never left at
the end of a chain. Each chain starts at ``scan_in[i]`` and ends on ``scan_out[i]`` through a
buffer. Synthesis ties every scan output low, through a buffer from a tie cell, so whatever drives
a ``scan_out`` net is disconnected first, and the buffers and the tie cell that then drive nothing
are removed. The order is written to ``build/layout/scan_chains.txt``, and the stitched netlist to
``build/layout/3_global.v``, which CI checks for equivalence with the RTL and shifts through every
chain. On the synthesized netlist 37 core chains hold 394 flops and one holds 364, and the ring
chains hold 100 each.

Once the clock tree is built, each chain is ordered again with the same flops and ports. A shift
link needs hold delay when the capturing flop's late clock comes after the launching flop's early
clock by more than the link's own delay, and between flops on different branches of the tree the
5% derates on the unshared part of both clock paths count in full. In release 1.0, where the
chains followed location alone, one link in five carried hold buffers (3,332 buffers in the base),
none of them between two flops on the same leaf buffer (run r38). The new order walks the tree
from the root: the flops of one leaf buffer stay together, taken nearest first, and the branches
below a node go from the latest mean clock arrival to the earliest, so that a link leaves a branch
only for one that is clocked earlier. A synchronizer's first stage is still never left last, and
the scan-out buffer moves to the new last flop. Links that come out long get their buffers from the
slew repair that follows. The order is written to
``build/layout/4_cts_scan_chains.txt``, which the sign-off scan check reads with the routed
netlist.

Boundary buffers
----------------

Every input except the two clocks drives exactly one cell, a buffer beside its pin, and that buffer
drives the input's logic. A timing model lumps the wire of a pin's net into the pin's capacitance,
which the neighbour's driver then sees without the wire's resistance. In release 1.1 the first cell
of an input stood 60 um from its pin on average, and the models came out up to 60 ps optimistic in
hold (runs r41 and r42). With a buffer beside the pin the model holds its bounds while the pin's
wire stays under about 6 fF, which is some 27 um (run r43e).

``place_boundary_buffers`` in ``flow/boundary.tcl`` places them between two global placements. The
first shows where each input's loads lie. The ports are then found by query, farthest from the rows
first, and each buffer takes the nearest free row place to its pin, one site clear of its
neighbours. A pin in a street gets its buffer in the rows straight above it, 3 to 15 um away. A pin
under an SRAM pair, where the strip holds no rows, gets it at the nearer corner of the pair, up to
22 um away. A pin behind the west SRAM, on M6, gets it at the west edge of street 1 at the same
height. The second global placement then goes on from the first, with the buffers fixed. The cost
can also count a share of the distance from buffer to loads (``boundary_load_weight``), which sends
a pin under a pair to the corner on its loads' side. Every share tried crowded one foot of the
third pair with pin nets beyond what the router could keep short (run r43), so the share is 0 and a
pair's pins split evenly between its corners.

===========================  ======  ==================================================
cell                         inputs  where
===========================  ======  ==================================================
BUFx4f_ASAP7_75t_R           1,475   the loads lie in the buffer's own street
BUFx8_ASAP7_75t_R            636     the loads lie beyond an SRAM column
BUFx12f_ASAP7_75t_L          7       three loads or more in the synthesized netlist
===========================  ======  ==================================================

The counts are those of the base in release 1.2 (run r47; the final revision: 1,374, 737 and 7). A wire beyond
an SRAM column can be routed round the SRAMs, up to 280 um for a 50 um span (runs r43g and r43h),
which broke the slew limit behind a BUFx4f. The inputs with three loads or more are the control
inputs ``phy_tx_ready``, ``tl_rx_ready``, ``tl_tx_last``, ``rst_n`` and ``scan_en`` and two bits of
``phy_rx_data``. The specification (section Input boundary) says how each control input is treated.

A buffer is placed FIRM and with ``set_dont_touch``, and so is its pin's net, so that no repair
sizes or removes it, turns it into a delay cell or puts a cell between it and the pin. The hold
delay that the interface budget asks of an input is built behind it. A scan chain starts behind its
scan input's buffer. ``build/layout/boundary_buffers.txt`` lists every buffer with its distance
from the pin.

The router is led to keep the pin nets short: before global and detailed routing each pin's net is
bounded to 1.15 times the distance from pin to buffer plus 2 um and routed first (a hook of the
router, see the tools folder). The bound is asked of the router, not forced: where the M6 tracks at
the feet of a pair are taken, the global route can still take a pin net up over the SRAM, on M5 and
M6, which the SRAMs leave free, and back (``phy_rx_data[237]`` and ``[241]`` in the base of run r45,
71 and 72 um). A pin net that comes out longer than 1.5 times its bound is therefore routed again in
the ECO without its old wire on M2 to M4, which keeps it in the strip below the SRAMs (section
Routing). Holding every pin net under the SRAMs to those layers from global route on kept them all
short, but left the feet of the third pair too full for the ECO's own reroutes (run r46a). ``make pin-nets`` reports the routed wire of every input pin's net by group from
sign-off's extraction, with the longest ten.

Placement
---------

Global placement runs timing driven and routability driven on the functional constraints, at a
target density of 0.80. On an earlier 295 by 88 um outline at 0.60, the placer spread the transmit
logic evenly over all streets, so about half of it landed in the wide receive street, and the nets
back to the transmit pins crossed SRAMs 5 and 6. At 0.80 the transmit logic stays in its own
streets. Then ``repair_design``, ``detailed_placement`` and ``check_placement`` run, and a global
route gives the congestion report. The picture (``build/layout/3_place.png``) is drawn at 0.2 um a
pixel. Coarser than that, the viewer leaves out cells a row high.

Results of ``make place`` (run r28), slow corner (SS, 0.63 V, 100 C), ideal clocks, placement
parasitics, functional mode:

================================  ===============================================
placed cells                      36,951 (3,109 taps besides)
placed cell area                  7,342 um2 (45.6% of core less SRAMs)
worst setup slack                 +22.7 ps
total negative slack              0
global route overflow             0
run time (8 threads)              global placement 8 s, placement and global
                                  route 6 s (run r26)
================================  ===============================================

Clock tree
----------

``flow/cts.tcl`` builds both trees with ``clock_tree_synthesis`` from LVT buffers (BUFx4 to
BUFx12f, a BUFx16f at the root), under a slew limit of 50 ps on the clock paths at the slow corner
(sign-off allows 60 ps at the typical one), with clock wires priced on M5 (19 ohm/um, against the
platform's 51). The root of ``clk``
sits at the south-centre pin. The 106 clock gates (ICGx2 from synthesis, one per 128-bit slice)
are balanced against the free registers by the tree builder, each with its own small subtree, and
repair may size them up. The gates sit a level or two above their registers, so an enable has
about 120 ps less than a register path before repair.

The SRAM clock pins are disconnected before the tree is built, because the tree builder would
otherwise treat them as registers. Each then gets its own BUFx6f beside its pin edge, fed from the
ungated part of the tree. The SRAM's only view is typical, so its clock-to-output (196 ps) does not
grow at SS, and neither does the wire delay that makes up most of a long branch: a branch that leads
the launching registers by 90 ps at FF leads the registers that capture the read data by about 170
ps at SS, and those paths then need hold buffers. ``flow/cts.tcl`` therefore tries each tap on the
path from the launching register nearest the SRAM's clock pin up to the root, from the first that
gives 55 ps of lead at FF, with the branch wired directly or through a buffer beside the tap's
driver, so that the tree sees one pin, and with up to three trim buffers beside the SRAM's buffer.
Each try times the launching registers and the read data's hold slack again, with the branch's load
on the tree. The branch kept has 55 ps of lead and 55 ps of read hold slack at the tree, isolated
where it can be. Failing that, it keeps the read hold slack with a lead of at least 52 ps, or else
takes the branch with the most lead, because a branch 43 ps ahead at the tree fell to 31 ps ahead of
its launching flops in shift mode once routed (run r43n). The routed block must show 40 ps of lead,
and routing and repair move the arrivals, hence the higher aim.
``build/layout/4_cts_sram_clock.txt`` lists the result, and run record r43 the figures. In release
1.1 the final revision's root-tapped branches put 637 hold buffers on the read data and added 56 ps
to the mean clock arrival at SS. The isolation buffers of the branches tapped at the root stand
beside the root's driver, four of them in the base, and with the root they make the worst spot of
the static drop, 2.22% on VDD in release 1.2 (run r47) against 1.67% in release 1.1 (run r44). Spreading them drew a new
route with more long pin nets (run r44b), so they stay there; the drop is within its limit.

A larger lead is not had from the tree alone: two more stages under every first-level branch gave
33 to 78 ps but broke hold on the SRAM read paths at the slow corner (run r06), because the SRAM has
a typical view only and its clock-to-output does not grow at SS.

After the tree, ``::clock_tree_built`` is set and the constraints are read again, so that the port
budgets count from the tree's mean arrival. Setup and then hold (margin 5 ps) are repaired with both
corners loaded (SS and FF libraries of all three thresholds, the SRAM's one view in both).

Hold repair, here and in the later stages, takes its 5 ps margin as added hold uncertainty on both
clocks and runs with a repair margin just under zero. Given the margin directly, the router's hold
repair also pads ends that already meet it by a little: at global route in run r40 it added 1,339
hold buffers for the 6 ends that missed the margin, 941 of them on input paths, and the routed
inputs with hold buffers kept 14.5 ps of hold slack at FF or more, 32.4 ps at the median. The
constraints are read again after each repair, which restores the uncertainty of 8 ps. The delay
cells (HB1xp67 to HB4xp67) are barred from slew and setup repair and freed for hold repair only,
because slew repair in the ECO took them as buffers, and one behind a long routed wire cost 212 ps
(run r41).

The flow reads the functional constraints with ``::scan_en_free`` set, from placement on. With
``scan_en`` held at 0 the repairs leave its net alone, and placement had built it as a string of
inverters with 490 ps edges at the ``SE`` pins (run r08). Free, it gets a buffer tree within the
limits, and the shift paths from QN to SI get hold repair. Global placement itself runs on
functional timing, because the 15,000 ``scan_en`` paths otherwise pull the placement (-153 ps
against -33 ps at placement, runs r12 and r13). Reports that stand for the functional mode read the
constraints again with ``scan_en`` at 0.

Results of ``make cts`` (run r28), estimated wires:

================================  ===============================================
``clk`` tree                      878 buffers, 14,943 sinks, latency 219.9 to
                                  242.5 ps (SS), skew 22.7 ps, slew at most
                                  38.6 ps
``ring_clk`` tree                 20 buffers, 200 sinks, latency 153.3 to
                                  154.9 ps (SS), skew 1.6 ps
worst setup slack (SS, FF)        -7.8 ps after repair (-1.39 ns before, on
                                  ``scan_en``)
worst hold slack (SS, FF)         +5.7 ps
run time                          27 s (run r26)
================================  ===============================================

Routing
-------

``flow/global_route.tcl`` routes on M2 to M7 (clocks on M4 to M7), repairs the slew and capacitance
limits, setup and then hold on the routed wires, gives every port that meets logic other than a
buffer or an inverter a buffer of its own (14 in run r08, kept by ``set_dont_touch``), legalizes and
routes all nets again. Keeping the routes of the untouched nets instead held the repaired timing but
left the detailed router over 5,000 markers (run r07), so the stage routes everything again and
leaves the last repair to the ECO stage. The limits are repaired there because the routes of the
long input nets go round the SRAMs and break slew limits that placement did not see. Left to the
ECO, they had 70 (base) and 59 (final) routed nets buffered in its first round, and the ECO's
repairs time new nets as straight wires, which the router then takes round the SRAMs again: in run
r41 one round took a path from -5.9 to -179.3 ps. ``flow/route.tcl`` runs the detailed router and
the antenna check, ``flow/fill.tcl`` fills every row gap with FILLER and FILLERxp5 cells of all
three thresholds and connects the supplies.

The TL transmit wires of SRAMs 3 to 7 run east from their pins, which lie west of x = 77 um, over
SRAMs 1 and 2, where M6 is the only horizontal layer, and into the foot of street 2. On the first
pair positions global routing filled that corner beyond what detailed routing can clear (138% at
the foot of SRAM 2's pin edge). The detailed route stopped there with 43 markers (run r20), and
with a quarter of the M6 capacity taken away in a band along the south edge with 3 (runs r20 to
r24), one of which the ECO's routing passes could not clear. With streets 2 and 3 widened (see
Macros) the band cut only added overflow (68 against 15 tracks at the first global route, runs r26b
and r26d), so it was dropped. Global routing then ends with no overflow and the detailed route
with no marker (run r26).

Before the second global route the nets of the cells that the repairs added, where their pins span
10 um or more, are bounded to 1.3 times that span plus 5 um and routed first, since the repairs time
them as straight wires.

``flow/eco.tcl`` repairs what is left on the routed block. It runs the detailed router again, up to
three passes while markers remain (fillers can break spacing beside wires), and writes the stage
before extraction, which drops the router's patches. Then it extracts, reads hold with ``scan_en``
free and setup and the slew and capacitance limits in functional mode. While any of them fails, up
to six rounds remove the fillers, open an incremental global route, run ``repair_design`` and
``repair_timing`` (setup margin 10 ps), legalize, close the incremental route, route in detail, fill
again and write the stage; a violation left after the sixth fails the stage (three rounds until run
r34, which ended one over the limit without failing). The nets of a round's new cells are bounded as
at global route. A net that is over a limit once routed is routed again in the next round, bounded
and first, because ``repair_design`` times it on its own estimate of the wire and leaves it (run
r43h), and so is a pin net longer than 1.5 times its bound, which also calls for a round but does
not fail the stage. The register clock pins are held to the tree's own slew limit of 50 ps at SS,
which the constraints do not carry and ``repair_design`` does not repair: a pin over it counts as
a violation, and its net is routed again in the same way. In run r44 one leaf net of the final
revision, which the router took over SRAM pair 3 to y = 51 um and back, gave a flop 61.0 ps at TT,
over sign-off's 60 ps; with the check the ECO cleared it in its first round (run r44c). Each round
routes in detail up to three times while violations remain. A round that finds setup, hold and the
limits clean but a pin net longer than 1.5 times its bound routes only those pin nets again, without
their old wire, bounded and first, on M2 to M4 in the strip below the SRAMs, as a trial of the router
that is taken back with its wiring if its passes leave a violation; the ECO then ends with the
layout as it was. Such a net can push a neighbour up, which the next round routes the same way: in
the base of run r47, round 3 routed ``phy_rx_data[241]`` and ``[237]`` in the strip and round 4
``phy_rx_data[226]``.
``flow/final.tcl`` writes ``final.odb``, ``final.def`` and ``final.v`` and the routed timing
reports.

Results (run r28; the router's own extraction, slow corner for setup and fast for hold, functional
mode):

================================  ===============================================
global route overflow             0
setup after global route          -1.6 ps (TNS -1.6 ps), hold +4.9 ps
detailed route markers            0, after 16 s
antenna violations                0
routed setup before the ECO       -34.8 ps, hold +6.1 ps, 119 pins over limits
after the ECO (three rounds)      setup +11.2 ps, hold +7.1 ps, no pin over a
                                  limit
cells (no fill, no taps)          48,247 with the SRAMs, of which 5,829 hold
                                  buffers
placed cells over free core       51.3% (8,268 um2)
filler cells                      216,235
run time (8 threads)              floorplan to GDS 4.2 min: tree 43 s, global
                                  route 31 s, detailed route 18 s, ECO 55 s
================================  ===============================================

The ECO rounds recover the routed setup on the extracted wires. The delivered files
(``build/layout/final.*``) are those of run r28, made by ``make signoff`` on a clean checkout.

GDS
---

``flow/merge_gds.py`` reads the final DEF in KLayout with the platform's technology file
(``asap7.lyt``) and its layer map, and gives the LEF files in full, since the technology file's
paths count from the DEF's folder. The cell views from LEF are then cleared and the kit's cell
layouts (R, L and SL) read in their place. Routing goes to datatype 0 and pin shapes to datatype
251, which the sign-off decks read as metal too, with the port labels on datatype 2. The SRAM has no
layout in the kit and stays an empty cell, which sign-off treats as a black box. Any other empty
cell fails the step.

Hand-off views
--------------

``make views`` writes the views of both revisions from their routed databases, the base's to
``build/views`` and the final's to ``build/final/views`` (``make views-revision`` writes one):

=================================  ==============================================
file                               content
=================================  ==============================================
``culantro_rpl.lef``               abstract with every used layer blocked over the
                                   die, pins on their layers
``culantro_rpl_MODE_CORNER.lib``   timing model for ``func`` and ``shift`` at SS,
                                   TT and FF
``culantro_rpl_MODE_CORNER.sdc``   the mode's constraints as resolved on the
                                   routed block, port budgets in numbers
``culantro_rpl.pins``              pin file: name, edge, layer and box of every
                                   signal pin
``culantro_rpl.v``                 routed netlist
``culantro_rpl.spef``              sign-off's extraction of the routed block
``culantro_rpl.def``, ``.gds``     the routed layout
=================================  ==============================================

Each model is written in a session of its own, with one corner's Liberty and sign-off's extraction
loaded, because with several corners loaded a fast model takes the slow delays. The models are
written from the constraints less their ``set_driving_cell``, which the model would otherwise count
into every input arc. The model leaves out path exceptions given with ``-through`` or ``-to``, such
as the ring's crossing bounds, so it may be tighter there than the block. Under ``make signoff`` the
extraction is the sign-off run's own; ``make views`` on its own runs sign-off's extraction alone
(``--only parasitics``) into ``build/extraction``. What the top needs from these files, and how the
models compare with the block, is in the integration notes (Integration, sections Timing models and
Hand-off files).

An output port whose net also feeds cells inside the block gets a buffer that drives the port
alone, at global route, so that the neighbour's load stays off the inner paths; an input that meets
logic gets a buffer of its own (``buffer_logic_ports`` in ``flow/lib.tcl``).

Checks
------

``make check-floorplan`` runs ``flow/check_floorplan.tcl`` on the placed DEF. It fails unless the
utilization by the definition above is 44 +-1.5%, the core matches the settings at 3.5:1 +-0.1, the
eight SRAMs stand flush north in the orientations above with the pairs abutting, no cell lies within
a pin-edge halo or in the strip, the south pins are on M5 and M7, alternating, in group order with
``clk`` at the centre, the west pins are the ring, reset and scan ports on horizontal layers, no pin
is on the north or east edge, the supply pins are on M9, routing is limited to M7, and 40 chains
traced through the netlist from ``scan_in`` to ``scan_out`` hold every scan flop, at most 450 each,
one clock each, with none ending on a synchronizer's first stage. ``make check-targets``, the check
that CI runs, adds the scan shift check of the stitched netlist against the chain order file. ``make
test-check-floorplan`` turns one SRAM upside down with ``tests/cases/floorplan_macro_flipped.sed``
and expects the check to fail on it.
