r46 and r47: pin nets in the strip, and release 1.2 with its models
=====================================================================

Release 1.2 as first built (run r45, commit ``c8fcd2d``) passed sign-off on both revisions, but its
base failed the timing model check at two inputs under SRAM pair 3, ``phy_rx_data[237]`` and
``phy_rx_data[241]``, whose pin nets the router left 71 and 72 um long against bounds of about 22
um. Runs r46a to r46c lead those nets into the strip below the SRAMs, and r47 is the release run of
the flow that r46c chose. The r46 runs start from r45's databases at 7 threads; their sign-off
figures come from ``signoff run --only slack,electrical,ir`` on each layout, and the models were
written and checked from that run's extraction (``make views-revision``, ``make check-models``,
``make pin-nets``).

Why the two nets were long
--------------------------

Both pins are on M7, 1.3 um west of the middle of the pair, the farthest pins from either corner.
Their global routes in r45 already took them over SRAM 5: ``phy_rx_data[237]`` runs on M6 at y = 4
um for 5 um, climbs on M5 to y = 27 um, crosses west on M6 in steps between y = 26 and 30 um and
comes down M5 to its BUFx8 at the street corner (156.4, 4.6) um; ``phy_rx_data[241]`` climbs its
own M7 pin to y = 12.5 um first. The detailed router follows those guides, so the nets came out as
long as their global routes. The global route of r45's base ended with no overflow, but 251 of the
1,111 pin nets under the SRAMs had guides reaching above 7.5 um (most of them only to their buffers
in the rows of the street corner) and the highest reached 36.5 um. The bound of each pin net is
asked of the router, not forced: where the M6 tracks at the foot of the pair were taken, a pin net
could still go up over the SRAM, where M5 and M6 are free, since the SRAMs block M1 to M4 only.
Below the SRAMs, in the strip 6.7 um high above the die edge, a pin net can run on M2 and M4 with
turns on M3. Held to M2 to M4, a pin net under an SRAM cannot leave the strip.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - r46a
     - every pin net under an SRAM (1,111) held to M2 to M4 from global route on, both revisions from
       r45's clock tree
     - the guides reach at most 12.0 um above the south edge (36.5 um in r45); detailed route with
       no marker and no pin net over its bound in either revision. The final closed in the ECO and
       passed ``slack``, ``electrical`` and ``ir`` (+23.6 and +6.2 ps), and its models passed every
       set (worst optimism 4.46 ps; longest pin net 31.7 um, none over 8 fF). The base's second ECO
       round stopped at 80 router violations, 81 with the pin nets free of the layers in the ECO,
       and rose to 129 and 215 when the nets in the violations were given new global routes before
       each pass; extraction then refused the layout (RCX-0577). The violations lie at both feet of
       the third pair (x = 155 to 165 and 190 to 195 um, below y = 25 um), mostly M6 shorts, between
       the pin nets and the nets that cross under the pair between streets 3 and 4 (the repairs'
       slew buffers, the BUFx8 boundary buffers whose loads lie east of the pair, flop-to-gate
       nets), which the ECO routes again.
   * - r46b
     - only the pin nets whose global route reached more than 2 um above the strip and above their
       buffer held to M2 to M4 and routed again, up to three times
     - 37 nets in the base and 29 in the final routed again, 2 and 1 still climbing after three
       tries; no pin net over its bound after detailed routing in either revision. The final's ECO
       closed in two rounds (the router's extraction +9.8 and +7.2 ps; no sign-off run); the base's
       second round stopped at 61 violations at the west foot of the third pair and the east foot
       of the first; not kept.
   * - r46c
     - the flow of r45 to the ECO; once a round finds setup, hold and limits clean and only pin nets
       over their bound, those nets lose their wire and are routed again on M2 to M4, bounded and
       first, as a trial of the router that is taken back if its passes leave violations
     - base: rounds 1 and 2 as in r45, then round 3 routed ``phy_rx_data[241]`` and
       ``phy_rx_data[237]`` in the strip with no violation, which pushed ``phy_rx_data[226]`` over
       its bound, and round 4 routed that one too; no pin net over its bound after it. Sign-off
       +31.4 and +9.9 ps, all three checks passing; every model set passes (worst optimism 4.23 ps
       at SS, ``phy_rx_data[156]``); longest pin net 36.1 um (7.1 fF), none over 8 fF. The final
       had no long pin net once its repairs ended, and its ECO and layout came out equal to r45's.

The flow keeps r46c (commit ``c9f5664``): it changes only the few nets that the router left long,
where holding every pin net to the strip from the start (r46a) or the 30 to 40 nets whose global
route climbed (r46b) filled the feet of the third pair beyond what the ECO's own reroutes could
use. The trial and its undo are the router's (see the tools folder); with no trial taken back, the
ECO ends as soon as no round is needed, so the base no longer runs all six rounds with long pin
nets.

r46d: the clock branches of SRAMs 0 and 1
-----------------------------------------

A probe ran the tree stage of r45's base from its placed database up to the SRAM branches and
printed every branch that it tried (``4_cts_sram_clock.txt`` gives only the one chosen). SRAMs 0
and 1, the two farthest from the clock root, are reached only from the root net ``clknet_0_clk``
(lead and read hold slack at the tree, in ps):

.. list-table::
   :header-rows: 1

   * - branch
     - SRAM 0
     - SRAM 1
   * - direct
     - 61.1, 19.6
     - 59.6, 22.5
   * - direct, one trim buffer (BUFx2 to BUFx6f)
     - 42.0 to 52.1, 50.4 to 34.5
     - 40.1 to 50.5, 53.7 to 37.4
   * - direct, two trim buffers
     - 33.0 to 43.1, 64.8 to 48.8
     - not tried (one trim leaves less than the aim)
   * - isolated
     - 26.7, 79.2
     - 48.1, 54.0
   * - isolated, one trim buffer
     - not tried
     - 29.8 to 39.0, 84.2 to 68.9

No branch has 52 ps of lead and 55 ps of read hold slack together: those that keep 52 ps of lead
leave at most 34.5 ps (SRAM 0) and 22.5 ps (SRAM 1) of read hold slack, and those with 55 ps of read
hold slack keep at most 33.0 and 39.0 ps of lead. The tree stage therefore keeps the direct branch with the most lead, and the
read data of SRAMs 0 and 1 takes most of the base's 681 functional hold buffers. A lower lead floor
would give SRAM 1 the isolated branch (48.1 ps), but the routed lead has come out up to 12 ps below
the tree's (run r43n) against the 40 ps that the routed block must show, so the flow was not
changed.

r47: release 1.2
----------------

``make release SIGNOFF_FLAGS=--record`` on a clean clone of ``c9f5664`` built both revisions from
the RTL in 8,475 s. The base's ECO ran as in r46c, and its ``final.def`` is the same file as r46c's
(the release runs the layout at 8 threads, r46c at 7). The final's ECO had no long pin net once its
repairs ended, so it ran as in r45, and its layout is r45's. Both revisions ended in SIGNOFF PASS
(27 and 28 checks), ``signoff run --release`` passed on both, every own check passed, and ``make``
ended with exit 0, so ``signoff/pending`` is empty.

The base of the first build of release 1.2 (r45) against that of r47, from the release runs' sign-off
reports, ``make check-clocks``, ``make check-models`` and ``make pin-nets``; the cell kinds of
``make cell-breakdown`` are the same in both, since the strip rounds add no cell:

.. list-table::
   :header-rows: 1

   * - figure
     - r45 base
     - r47 base
   * - setup at SS, hold at FF (sign-off)
     - +29.3, +9.9 ps
     - +31.4, +9.9 ps
   * - static drop, VDD and VSS
     - 2.21%, 1.75%
     - 2.22%, 1.75%
   * - wire length
     - 706.8 mm
     - 707.3 mm
   * - power
     - 97.8 mW
     - 97.8 mW
   * - port registers around the mean arrival at SS, register clock slew at TT
     - 14.9 ps, 35.5 ps
     - 15.9 ps, 36.3 ps
   * - mean clock arrival at SS, least SRAM lead at FF
     - 281.7 ps, 53.0 ps
     - 281.7 ps, 53.0 ps
   * - hold slack at the inputs (SS, TT, FF), with the clock uncertainty
     - 25.5, 19.7, 13.4 ps
     - 27.6, 20.3, 13.5 ps
   * - input pin nets: median, 90%, longest wire
     - 13.9, 21.6, 71.8 um
     - 13.9, 21.6, 36.1 um
   * - pin nets over 8 fF of wire
     - 2
     - 0
   * - model check at SS: figures outside, worst optimism
     - 4, 12.84 ps (``phy_rx_data[241]``)
     - 0, 4.23 ps (``phy_rx_data[156]``)
   * - model check at TT and FF: figures outside, worst optimism
     - 4 and 4, 12.00 and 11.07 ps
     - 0 and 0, 3.93 and 3.64 ps

The longest pin net of r47's base is ``phy_rx_data[172]`` (36.1 um, 7.14 fF), and every model set
of both revisions passes, so the models' target of this job is met. The items that the release
leaves open are the README's open findings; of those that this job named, the base's functional hold
buffers stay at 681 against the aim of 400 (run r44a) and the port hold buffers at about 1,900 a
revision.
