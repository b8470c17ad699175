r03: partial blockage in the wide street
========================================

To spread the corner that r02 found, global placement got a partial blockage at a density of 60%
over the wide street from 184.5 to 204.5 um and up to 35 um high (core coordinates), removed again
before legalization because the fixed tap cells under it fail ``check_placement``.

The forecast improved where it was meant to, and timing at placement got worse:

=========================  ===========  ===========
figure                     r02          r03
=========================  ===========  ===========
forecast markers, all      3,668        2,522
wide street                1,575        584
worst setup slack (ps)     +13.3        -26.1
total negative slack (ps)  0            -65.7
=========================  ===========  ===========

Not adopted. The r05 detailed route of the r02 placement closed with no marker in 34 s, so the
crowding is within what the router repairs, and the blockage costs 39 ps at placement. It stays
the first change to make if a later netlist fails to route there.
