r08 to r13: the scan_en tree, and what global placement times
=============================================================

r08 ran the r05 flow, with port buffers and the ECO repair in functional mode, on a netlist
synthesized again after RTL changes (33,049 cells). Sign-off met functional setup and hold at all
three corners (+26.4 ps setup at SS, +5.1 ps hold at FF) and the port buffers passed, but 32 pins
broke the slew limit of 320 ps, all on the ``scan_en`` tree (up to 492 ps at ``SE`` pins).

In functional mode ``scan_en`` is held at 0, and the router's repairs then leave its net alone, so
placement had built it as a long string of inverters. Read with ``scan_en`` free, the router's own
report showed the same pins (up to 514 ps). From r11 the flow times ``scan_en`` as free, and only
the reports that stand for the functional mode set it back to 0. The repairs after the tree then
met the ``scan_en`` paths and the slew limits (no pin over its limit in r11).

Global placement with ``scan_en`` free weighed its 15,000 paths and placed worse (r11, r12), so
global placement stays on functional timing (r13). Repair at placement still sees ``scan_en``.

=================================  =============  ============  ============
figure                             r08            r12           r13
=================================  =============  ============  ============
``scan_en`` free in                no stage       every stage   all but GP
placement setup, functional (ps)   -18.5          -152.9        -33.0
placement TNS, functional (ps)     -159.7         -1443.9       -147.3
pins over slew limits, routed      32 (sign-off)  0             0
=================================  =============  ============  ============

GP is global placement.

r10 gave the ECO repair a setup margin of 10 ps. Without it the repair stopped at -4.0 ps by the
router's extraction; with it at +6.8 ps.
