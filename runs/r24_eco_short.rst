r24 and r25: one short left at the foot of SRAM 2
=================================================

After the RTL fixes of the testbench findings, ``make final`` ran again from the clock tree on the
new netlist. Detailed routing and the ECO's three routing passes on the old wires ended with one
marker, a short on M6 between two TL transmit bits at the south end of the SRAM 2 pin edge::

    violation type: Short
        srcs: net:tl_tx_data[676] net:tl_tx_data[692]
        bbox = (73.2850, 9.6640) - (73.4270, 9.6960) on Layer M6

Extraction refuses a layout with a short (RCX-0577), so the ECO stopped before any timing repair.
This is the hot spot of runs r18 to r20, and the same cause: the eastern TL transmit bits run along
the south band under SRAMs 1 and 2, where M6 is the only horizontal layer.

In r25 the ECO destroyed the wires of every net that a marker named and routed them again. The
count rose from 3 to 6 and then to 23 as the rerouted nets pushed into their neighbours, so the run
was stopped and the change reverted.

=====  ======================================  =======
run    ECO routing                             markers
=====  ======================================  =======
r24    three passes on the old wires           1
r25    marker nets rerouted, three attempts    3, 6, 23
=====  ======================================  =======

The base revision therefore has no clean routed database for the current RTL. The last clean one is
r23, from the RTL before the fixes. The cure is in the floorplan, not in the router: the TL transmit
bits of the eastern SRAMs need horizontal room near their pins, either from a pin order that puts
them nearer their SRAMs or from a taller strip under the macros. Both change the outline or the
pin plan, which this revision has not yet handed off, so the choice is left for the next round.
