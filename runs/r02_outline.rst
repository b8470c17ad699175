r02: outline from the synthesized netlist, and where routing crowds
===================================================================

With the outline computed from the synthesized netlist (309.744 by 88.290 um, 44.02%) the pair
search of the cut-demand model returned the same pair positions as before, with a worst cut of
62.8% over SRAM 1. Placement met timing at the slow corner with ideal clocks (worst +13.3 ps,
no negative slack) and global routing ended with no overflow.

The congestion forecast of the placed design (the router's routability check, which routes a copy
and counts the markers that a first detailed pass would leave) gave 3,668 markers, 0.8 a net where
they lie, among 39,861 nets. Binned by region of the floorplan, almost half sit in the lower half of
the wide street, at its west edge beside the pin edge of SRAM 6:

===========  ====================
region       forecast markers
===========  ====================
street 1     485
street 2     580
street 3     252
wide street  1,575 (1,478 below mid-height)
over SRAMs   776
===========  ====================

The picture shows the cause: the receive path, the TL receive buffer and the SRAM 6 transmit
registers all pack into the lower west corner of the wide street at the placement density of 0.80,
between the PHY receive pins and the read-data pins of SRAM 6, while the upper east part of the
street stays empty. The 96% placed cut count of the development netlist over SRAMs 5 and 6 is not
the problem on this netlist: routing over those SRAMs is light, and the crowding is in the street
itself. r03 tried a partial blockage there.
