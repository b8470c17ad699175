r18 to r20: a routing hot spot at the foot of SRAM 2
====================================================

A netlist synthesized after further RTL changes placed and repaired as before, but the detailed
route stopped with 43 markers, 33 of them on M6, all at the south end of the pin edges of SRAM 2
(x 73.2 um) and SRAM 3 (x 95.3 um), between y 1 and 15 um. Most are shorts between TL transmit nets
(``tl_tx_data[936]``, ``[814]``, ``[609]``) and local nets at the pin edge. The global route had
marked the same place as the tightest of the die, 138% of what detailed routing fills, at
(70.7, 9.1) um.

The cause is the pin order. The TL transmit pins lie west of x = 77 um, and the bits of SRAMs 3 to
7 run east from there along the south edge, where only M6 is horizontal over SRAMs 1 and 2. Near
the pins every such net is still low on the die, so the band under about 20 um carries them all.

=====================================================  ================  ============
try                                                    result            markers left
=====================================================  ================  ============
second detailed-route call (r19)                       2.8 min           27
global-route capacity less 25% on every layer (r18)    overflow, -203ps  not routed
M6 capacity less 25% in x 38 to 132, y 0 to 20 (r20)   18 min            3
=====================================================  ================  ============

The M6 cut in the band stays, since it is the only change that came near a clean route, and the ECO
stage gets up to three routing passes before it extracts. A lasting cure belongs to the floorplan:
moving the TL transmit pins of the eastern bits nearer their SRAMs, or giving the band more
horizontal room (a taller strip under the SRAMs), both of which change the frozen outline or the
pin order that the checks hold.
