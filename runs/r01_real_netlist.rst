r01: first placement of the synthesized netlist
================================================

The flow was built on a development netlist, and this run placed the synthesized netlist
(32,760 cells, 15,141 flops, 106 clock gates) in the outline computed from that netlist. Timing
at placement was close (worst -18.2 ps on ``u_read_path.pending`` to ``u_ingress.skid_count[1]``)
and global routing ended with no overflow, but two things were wrong.

The outline came from 6,522 um2 of cells, while the synthesized netlist has 7,091.8 um2 with every
flop counted as its scan flop. Placed, the cells took 48.8% of the core less the SRAMs, against the
44% of the plan.

Every ``scan_out`` net had two drivers. Synthesis drives each scan output through a BUFx2 from one
TIELO net, and the stitching removed only drivers named TIE*. The timer warned of a second driver
beside a constant on each of the 40 nets (``_49151_/Y`` and on).

The layout picture showed the macros and no cells, because the viewer leaves out instances under
about a pixel and the picture was drawn at 0.3 um a pixel.

Fix: the outline is computed again from the synthesized netlist (r02), the stitching disconnects
whatever drives a scan output and removes the cells that then drive nothing (40 buffers and the tie
cell), and the picture is drawn at 0.2 um a pixel.

=============================  ==========  ==========
figure                         r01         r02
=============================  ==========  ==========
core (um)                      302.6x86.1  309.7x88.3
placed cells over free core    48.8%       44.9%
worst setup slack (ps)         -18.2       +13.3
nets with two drivers          40          0
global-route overflow          0           0
=============================  ==========  ==========
