Floorplan
=========

Culantro-RPL is one flat block with eight fakeram_256x128 SRAMs standing in a row under its north
edge and every flit port on its south edge. The layout scripts are in ``flow/`` and are run by
``make floorplan``, ``make place-global`` and ``make place``. The settings are in
``flow/setup.tcl``, by stage.

The figures on this page come from a development netlist with the block's ports, the eight SRAMs,
15,183 flops arranged as in the plan (ingress, read-ahead queue, egress, receive path, control and
ring) and 6,522 um2 of cells after scan replacement. They are recomputed when the synthesized base
netlist replaces it, with ``make outline`` for the outline and ``flow/cut_demand.py --choose`` for
the pair positions.

Outline
-------

The core holds the SRAMs plus the synthesized base netlist, with every flop counted as its scan
flop, at 44% utilization:

.. math::

   A_{core} = 8 \times 16.72 \times 84 + \frac{A_{cells}}{0.44}
            = 11{,}235.8 + \frac{6{,}522.5}{0.44} = 26{,}059.8\ \mu m^2

At 3.5:1 that is 86.29 um high. The height is snapped to whole rows (0.27 um) such that the core
top also lies on the 0.048 um M4 grid, because the SRAMs sit flush with the core top and their pins
must meet the M4 tracks. With the core starting 9 rows (2.43 um) above the die origin, the row
count plus 9 must be a multiple of 8, which gives 319 rows (86.13 um). The width, 26,059.8 / 86.13
= 302.56 um, is snapped to 0.216 um (four sites) as 302.616 um.

=========================  ======================
core                       302.616 x 86.130 um
core origin in the die     (1.08, 2.43) um
die                        304.776 x 89.910 um
aspect ratio               3.51
utilization (definition)   43.99%
strip under the SRAMs      2.13 um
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

The search keeps every street at least 22 um wide, which is the room that the transmit registers
of two 128-bit SRAM faces need at the placement density. The result, in core coordinates:

=========  ===========  ===========  ==========================
column     x (um)       orientation  beat bits stored
=========  ===========  ===========  ==========================
SRAM 0     0.000        MY           127..0
SRAM 1     38.718       R0           255..128
SRAM 2     55.438       MY           383..256
SRAM 3     94.176       R0           511..384
SRAM 4     110.896      MY           639..512
SRAM 5     149.580      R0           767..640
SRAM 6     166.300      MY           895..768
SRAM 7     285.896      R0           1023..896
=========  ===========  ===========  ==========================

Macro *k* is the replay buffer's SRAM *k* and stores beat bits 128k+127 to 128k, with beat bit
128k+j on its ``wd_in[j]`` and ``rd_out[j]``. The SRAMs are found by instance name in dictionary
order, so the replay buffer's instance names must sort in bank order. The fourth street, from
183.0 to 285.9 um, is the wide one: it stands over the upper 58% of the PHY receive pins and over
the TL receive pins (SRAMs 5 and 6 cover the rest of the PHY receive pins), and holds the receive path and the registers of SRAMs 6 and 7.

Per-cut demand of this floorplan (``build/layout/2_cut_demand.txt``):

=======  =========  ========  ======  ======  =====
region   from (um)  to (um)   demand  tracks  load
=======  =========  ========  ======  ======  =====
SRAM 0   0.00       16.72     224     1445    15.5%
street   16.72      38.72     514     5054    10.2%
SRAM 1   38.72      55.44     982     1405    69.9%
SRAM 2   55.44      72.16     978     1405    69.6%
street   72.16      94.18     1057    5054    20.9%
SRAM 3   94.18      110.90    798     1405    56.8%
SRAM 4   110.90     127.62    814     1445    56.3%
street   127.62     149.58    780     5054    15.4%
SRAM 5   149.58     166.30    980     1405    69.8%
SRAM 6   166.30     183.02    960     1445    66.4%
street   183.02     285.90    1291    4974    26.0%
SRAM 7   285.90     302.62    221     1425    15.5%
=======  =========  ========  ======  ======  =====

The model underestimates the placed design. Counting the nets whose placed pins span each cut after
``make place`` gave at most 1,108 over SRAMs 1 and 2 (79%), 1,195 over SRAMs 3 and 4 (85%) and
1,349 over SRAMs 5 and 6 (96%). The difference is transmit logic that the placer puts in the wide
street and buffered long nets. Narrower transmit streets (16 um) lowered the model's worst cut to
63% but pushed more transmit logic east and made global routing fail, so the 22 um streets stay.

Rows are cut 1.5 um from every pin edge, and no rows are made in the strip under the SRAMs, which
carries only pin escapes.

Pins
----

``flow/pins.tcl`` places every port by querying the design's ports against the group patterns in
``flow/setup.tcl``, buses in ascending bit order. The south edge holds 4,117 pins at an even pitch
of 0.0735 um (13.6 per micron), alternating M5 and M7, each on its layer's nearest track:

===========================  =======  ===========================
group                        pins     x range (um, core)
===========================  =======  ===========================
TL transmit                  1029     0 to 75.6
PHY transmit                 1027     75.6 to 151.1
PHY sideband and ``clk``     4        151.1 to 151.4
PHY receive                  1028     151.4 to 227.0
TL receive                   1029     227.0 to 302.6
===========================  =======  ===========================

The west edge holds the ring, reset and scan ports (118 pins) from the bottom up at 0.192 um,
alternating M4 and M6. Pins above the strip lie behind the west SRAM, whose obstruction covers M1
to M4, so those stay on M6. No pins go on the north or east edge.

Power grid
----------

==========  ======================  ======================================
layer       shape                   purpose
==========  ======================  ======================================
M1, M2      0.018 um rails          cell rows
M5          0.12 um, 10.8 um pitch  light mesh in the streets
M6          0.288 um, 10.8 um pitch light mesh in the streets
M5 on SRAM  0.12 um, 4.32 um pitch  picks up the SRAMs' M4 supply bars
M6 on SRAM  0.288 um, 21.6 um pitch joins the SRAM straps to M7
M7          0.544 um, 21.6 um pitch reaches M8
M8, M9      1.6 um, 21.6 um pitch   block supply, pins on M9
==========  ======================  ======================================

The M6 straps over the SRAMs are half as dense as in the streets, since M6 is the only horizontal
signal layer there. The vias from M6 to M7 use a cut pitch of 0.078 um and those from M8 to M9
0.114 um, to meet the via spacing rules. Signal routing uses M2 to M7 (M1 only for pin access),
clock routing M4 to M7. Tap cells (TAPCELL_ASAP7_75t_R) are placed by ``tapcell`` at a distance of 25 um
and as end caps at every row end, including the rows beside the SRAMs.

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
buffer, after the tie cell on that port is removed. The order is written to
``build/layout/scan_chains.txt``. On the development netlist the 38 core chains hold 385 to 399
flops and the ring chains 17 and 18.

Placement
---------

Global placement runs timing driven and routability driven on the functional constraints, at a
target density of 0.80. On an earlier 295 by 88 um outline at 0.60, the placer spread the transmit logic evenly over all streets, so
about half of it landed in the wide receive street, and the nets back to the transmit pins crossed
SRAMs 5 and 6 (about 1,650 nets against 1,570 tracks). At 0.80 the transmit logic stays in its own
streets. Then ``repair_design``, ``detailed_placement`` and ``check_placement`` run, and a global
route gives the congestion report.

Results of ``make place`` on the development netlist, slow corner (SS, 0.63 V, 100 C), ideal
clocks, placement parasitics:

================================  ===============================================
utilization (definition)          43.99%
placed cell area                  6,879 um2 (46.4% of core less SRAMs)
worst slack, all paths            -61.8 ps (``scan_en`` to scan flop ``SE``)
worst slack, from registers       +94.0 ps
total negative slack              -13.6 ns, all on ``scan_en`` paths
global route overflow             0 after 7 extra iterations
tightest global-route area        128% of detailed-routing capacity, 19.4% of
                                  the die above 100%
``scan_en`` tree                  1,523 buffers and inverters, 15 levels
run time (8 threads)              floorplan 2 s, global placement 11 s, placement
                                  and global route 10 s
================================  ===============================================

Checks
------

``make check-floorplan`` runs ``flow/check_floorplan.tcl`` on the placed DEF. It fails unless the
utilization by the definition above is 44 +-1.5%, the core matches the settings at 3.5:1 +-0.1,
the eight SRAMs stand flush north in the orientations above with the pairs abutting, no cell lies
within a pin-edge halo or in the strip, the south pins are on M5 and M7, alternating, in group
order with ``clk`` at the centre, the west pins are the ring, reset and scan ports on horizontal
layers, no pin is on the north or east edge, the supply pins are on M9, routing is limited to M7,
and 40 chains traced through the netlist from ``scan_in`` to ``scan_out`` hold every scan flop, at
most 450 each, one clock each, with none ending on a synchronizer's first stage.
``make test-check-floorplan`` turns one SRAM upside down with ``tests/cases/floorplan_macro_flipped.sed``
and expects the check to fail on it.
