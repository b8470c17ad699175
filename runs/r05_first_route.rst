r05: first route to GDS and sign-off timing
===========================================

The r02 placement went through the whole back end: clock trees, global route with repair, detailed
route, fill, the ECO stage, the final database and the GDS (320 s in all on 8 threads). Detailed
routing closed with no marker after 8 iterations in 34 s, and the antenna check found nothing.

The router's own timing on extracted wires ended at -19.8 ps (slow corner, total -49.5 ps) and
+5.2 ps of hold. Sign-off (``--only slack,electrical,clocks``) read:

======================  =========  =========  =========
functional mode         SS         TT         FF
======================  =========  =========  =========
setup slack (ps)        -8.4       +131.0     +159.0
hold slack (ps)         +17.7      +10.8      +3.0
======================  =========  =========  =========

The clocks check passed (latency 244 ps, skew 53.8 ps, port skew 26.4 ps, clock slew 38.5 ps at
typical). Three things failed:

* Setup at SS on two input ports, ``tl_tx_data[635]`` to ``u_ingress.g_entry[0].g_slice[4].u_entry.q[123]``:
  the TL transmit pins lie 50 to 100 um west of the street of the SRAM that stores their bits.
* ``port_buffers``: 20 ports met logic directly (``phy_sb_link_up``, 13 ring inputs, ``ring_rst_n``,
  ``scan_in[38]``, ``tl_rx_valid``, ``tl_tx_data[864:865]``, ``tl_tx_type[1:0]``).
* Shift mode: ``scan_in[38:39]`` and ``scan_out[38:39]`` miss by 3.2 to 3.4 ns at every corner.
  These ports belong to the two ring chains but are constrained on ``clk`` (4 ns in shift mode), and
  the ``clk`` to ``ring_clk`` bound of 941 ps applies to them. This is a constraint problem, not a
  layout one, and stays open.

Fixes for the next run: a buffer on each port that meets logic, added at the global-route stage
after the repairs (kept by ``set_dont_touch``), and the ECO repair run on the functional constraints.
Its first version repaired with ``scan_en`` free and spent its rounds on ``scan_en`` paths at -1.9 ns,
which functional timing does not see.
