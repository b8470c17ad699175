r21 and r23: the delivered layout
=================================

r21 ran the whole flow on OpenROAD commands (one ECO round, before the M6 cut in the south band)
on the netlist of r14 (32,783 cells, 15,143 flops), in 2.5 minutes from the netlist to the GDS.
Detailed routing closed, and the ECO took setup from -79.7 ps on the routed wires to +4.4 ps.
Sign-off timing on it, after the constraints had changed to time the ring-domain scan ports on
``ring_clk``, failed two items:

* slew: 3 pins over 320 ps at SS (``rebuffer2335/A`` 449 ps), which the router had also counted,
* hold: ``scan_in[38]`` to ``u_ring_node.word_valid/SI``, -3.1 ps at TT and -6.6 ps at FF. Under the
  constraints the layout was built with, that path crossed clocks and had no hold check.

r23 is the current ECO stage (rounds while setup, hold or a limit fails) and final stage run on the
r21 routed block under the revised constraints. Two rounds cleared both::

  routed: setup 11.2 ps, hold -5.6 ps, 4 pins over their limits
  routed: setup 11.2 ps, hold 5.6 ps, 1 pins over their limits
  routed: setup 11.2 ps, hold 5.6 ps, 0 pins over their limits

=============================  ==========  ==========
figure                         r21         r23
=============================  ==========  ==========
setup, router (ps)             +4.4        +4.4
hold, router (ps)              +7.9        +7.9
pins over limits, router       3           0
DRC markers                    0           0
cells (no fill, no taps)       44,579      44,762
hold buffers                   7,220       7,401
=============================  ==========  ==========

The files in ``build/layout/final.*`` are r23's. The stage databases beside them come from the
newer netlist of r22, which was stopped in the ECO stage with 3 routing markers left (r18 to r20),
so ``make final`` there runs the ECO again on that netlist rather than reproducing r23.

Sign-off on r23 (``--only slack,electrical,clocks``) passed all three checks: slack 36 of 36,
electrical 13 of 13, clocks 16 of 16.

=================  ==========  ==========  ==========
functional mode    SS          TT          FF
=================  ==========  ==========  ==========
setup slack (ps)   +16.3       +107.7      +160.5
hold slack (ps)    +25.0       +14.1       +6.9
=================  ==========  ==========  ==========

The worst setup paths at SS are ``phy_tx_ready`` to the enable of the egress skid's clock gate and
``scan_in[30]`` into the receive buffer (+16.3 ps each), then the ACK-retire loop,
``u_rx_check.in_data[894]`` to ``u_replay_ctrl.retire_seq[9]`` (+21.0 ps). The worst hold path at
FF is ``tl_tx_data[127]`` into its ingress entry (+6.9 ps).
