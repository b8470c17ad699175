r44 and r45: release 1.2
========================

r44: the first release run of the boundary-buffer flow
------------------------------------------------------

``make release SIGNOFF_FLAGS=--record`` on a clean clone of ``9256b29``, the flow of r43o, started
both revisions from an empty build folder. The layouts came out equal to r43o's, as the flow is
deterministic at a fixed thread count: the base's ECO rounds, its sign-off slack (+29.3 and +9.9 ps)
and its model figures repeated to the last digit. The base ended in SIGNOFF PASS (27 checks). The
final did not: sign-off's clock slew check, which r43o had not run, found one register clock pin at
61.0 ps at TT against its limit of 60 ps, ``u_ingress.skid_head_copy[6]`` on the leaf net
``clknet_leaf_87_clk`` (69.0 ps at SS). Every other register clock pin of the final stays under
53 ps at TT, and the base's under 35.5 ps. The leaf buffer stands at x = 194 um beside its 19 other
flops, east of SRAM pair 3, and the flop at x = 154 um in street 3, west of it; the router took the
branch up M7 over the pair to y = 51 um and back, 127 um of wire in all, instead of across the feet
of the pair, where the pin escapes fill the tracks (r43q). The flow's constraints carry no clock
slew limit, and ``repair_design`` leaves clock nets alone, so the ECO never saw it. The release run
was stopped after the final's sign-off.

Two more figures of r44 moved against release 1.1, within their limits:

* Static drop on VDD: 2.21% (base) and 2.02% (final), against 1.67% and 1.60% in release 1.1, both
  under the 3% limit. The worst spot is the clock root ``clkbuf_0_clk`` (BUFx16f) at (153.1, 9.7) um
  in the base: sign-off's power puts 38 uW on the root and 60 uW on the four isolation buffers
  (BUFx6f) of SRAMs 2, 3, 5 and 6, which the tree stage places beside the root's driver, all within
  2 um of each other, with a leaf BUFx12f beside them; about 110 uW of the 300 uW inside 8 by 5 um
  around the root. In release 1.1 the root stood at y = 2.7 um with no isolation buffer beside it,
  and the worst spot was a repair buffer at 11.7 mV.
* Power at TT on the bench's workload: 97.8 (base) and 97.9 mW (final), against 93.3 and 93.6 mW,
  with 2,118 boundary buffers more in each revision.

r44a: the SRAM branch where no branch keeps the read hold
---------------------------------------------------------

In r43o the base's SRAMs 0 and 1 have no clock branch that keeps both 52 ps of lead and 55 ps of
read hold slack at the tree, so the tree stage takes the branch with the most lead: direct, 61.1 and
59.6 ps ahead, with 19.6 and 22.5 ps of read hold slack, and the hold repair pads their read data
(488 functional hold buffers in street 1). A probe on the base, from its placed database with the
flow of r43o otherwise unchanged, took the branch with the most read hold slack among those that keep
52 ps of lead, and the most lead only where none does. SRAM 0 then took a direct branch with one trim
buffer (52.1 ps ahead, 34.5 ps of read hold slack); SRAM 1 kept its branch, since every trim buffer
took it below 52 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - r43o base
     - r44a base
   * - setup at SS, hold at FF (``signoff run --only slack,electrical``)
     - +29.3, +9.9 ps
     - +24.8, +10.7 ps
   * - functional hold buffers (street 1)
     - 681 (488)
     - 613 (410)
   * - pin nets over their bound after the ECO
     - 2
     - 8
   * - model check at SS: figures outside, worst optimism
     - 4, 12.8 ps
     - 6, 16.3 ps (``phy_rx_data[223]``, 88 um of wire)
   * - least SRAM lead at FF (``make check-clocks``)
     - 53.0 ps
     - 54.5 ps

The change saved 68 functional hold buffers, not enough to reach 400, and its new clock tree drew
a new route in which eight pin nets under the SRAM pairs came out long instead of two, so the model
check got worse. The flow keeps the branch with the most lead, and the base's functional hold
buffers stay above the aim of 400.

r44b: isolation buffers spread from the root
--------------------------------------------

To take the clock buffers apart at the root, a trial placed each isolation buffer 5.4 um (half the
supply straps' pitch) further from the tap's driver, toward its SRAM, for each isolation buffer
already on that side. The base, from its placed database, drew a new tree and with it a new route:
after the first ECO round 18 pin nets were over their bound, against 2 in r43o and r44, which would
take the models further outside their bounds. The run was stopped in its second ECO round, before
any drop figure, and the flow keeps the isolation buffers beside the driver. The drop stays within
its limit and is listed as open.

r44c: register clock pins in the ECO
------------------------------------

The ECO now counts each register clock pin whose slew at SS exceeds the tree's own limit of 50 ps
as a violation and routes its net again, bounded and first, as it does a net over a limit. Only
register clock pins count, as at sign-off; the SRAM branches and the tree's upper levels run above
50 ps by design. The database does not take a clock sink's pin for an input signal, so the ECO now
reopens a net through any input pin. On r44's final from its filled layout (``5_3_fill``), with the
thread count of a trial (6), the ECO started with three register clock pins over 50 ps (68.0, 57.0
and 57.0 ps on the router's extraction, on ``clknet_leaf_87_clk`` and ``clknet_leaf_7__16337_``),
had none after the first round, and ended clean after two rounds: setup +14.8 ps and hold +5.3 ps
on its own extraction, no pin over a limit and no pin net over its bound, against 5 long pin nets
at the end of r44's six rounds. The base has no register clock pin over 50 ps, so its ECO is
unchanged. This is commit ``c8fcd2d``.

r45: release 1.2
----------------

``make release SIGNOFF_FLAGS=--record`` on a clean clone of ``c8fcd2d``, with its build folder empty
(8,218 s). The base came out equal to r44's (ECO rounds, sign-off figures and model figures to the
last digit), since it has no register clock pin over 50 ps; the final's ECO equalled r44c's at 8
threads as at 6: three register clock pins cleared in the first round, clean after the second, and
no pin net over its bound. Both revisions end in SIGNOFF PASS (27 and 28 checks), and ``signoff run
--release`` passed on both configurations. The reset X-check, scan shift, floorplan, clock, frozen
and pin checks and their bad inputs pass on both, and so do the model check's three bad inputs.
``make check-models`` passes on every set of the final and fails on every set of the base at two
inputs, which stands in ``signoff/pending``, so ``make`` ended with an error.

Release 1.1 (r42) against release 1.2 (r45), the cell kinds from ``make cell-breakdown``:

.. list-table::
   :header-rows: 1

   * - figure
     - r42 base
     - r45 base
     - r42 final
     - r45 final
   * - setup at SS (sign-off)
     - +18.5 ps
     - +29.3 ps
     - +26.7 ps
     - +15.6 ps
   * - hold at FF (sign-off)
     - +4.9 ps
     - +9.9 ps
     - +6.0 ps
     - +3.7 ps
   * - shift mode, setup at SS
     - +636 ps
     - +547 ps
     - +664 ps
     - +589 ps
   * - logic from synthesis
     - 16,935
     - 16,859
     - 16,865
     - 16,899
   * - logic rebuilt by repair
     - 224
     - 219
     - 252
     - 182
   * - flops
     - 15,143
     - 15,143
     - 15,212
     - 15,212
   * - clock gates
     - 106
     - 106
     - 106
     - 106
   * - clock tree buffers
     - 733
     - 762
     - 976
     - 983
   * - boundary buffers (BUFx4f, BUFx8, BUFx12f)
     - none
     - 2,118 (1,475, 636, 7)
     - none
     - 2,118 (1,374, 737, 7)
   * - hold buffers on shift links
     - 55
     - 91
     - 66
     - 60
   * - hold buffers on input paths
     - 1,747
     - 1,992
     - 1,718
     - 1,888
   * - hold buffers on functional paths
     - 292
     - 681
     - 984
     - 273
   * - repair buffers
     - 4,874
     - 4,729
     - 4,901
     - 4,840
   * - port and scan-out buffers
     - 59
     - 44
     - 59
     - 43
   * - placed cells
     - 40,168
     - 42,744
     - 41,139
     - 42,604
   * - standard-cell area
     - 7,655 um2
     - 7,948 um2
     - 7,732 um2
     - 7,951 um2
   * - power (sign-off)
     - 93.3 mW
     - 97.8 mW
     - 93.6 mW
     - 97.9 mW
   * - static IR drop (VDD, VSS)
     - 1.67%, 1.67%
     - 2.21%, 1.75%
     - 1.60%, 1.67%
     - 2.02%, 1.67%
   * - wire length
     - 686 mm
     - 707 mm
     - 679 mm
     - 709 mm
   * - mean clock arrival at SS
     - 280.7 ps
     - 281.7 ps
     - 308.1 ps
     - 277.3 ps
   * - SRAM clock lead at FF, least
     - 53.8 ps
     - 53.0 ps
     - 67.4 ps
     - 54.0 ps
   * - port registers around the mean arrival at SS (sign-off)
     - 19.0 ps
     - 14.9 ps
     - 10.5 ps
     - 33.2 ps
   * - register clock slew at TT, worst (sign-off)
     - 33.3 ps
     - 35.5 ps
     - 42.7 ps
     - 33.3 ps
   * - SLVT share
     - 2.65%
     - 2.22%
     - 2.79%
     - 2.71%
   * - input pin nets: median and longest wire
     - 63 um, 176 um
     - 14 um, 72 um
     - 66 um, 185 um
     - 14 um, 26 um
   * - model check at SS: figures outside, worst optimism at the inputs
     - 3,570, 60.2 ps
     - 4, 12.8 ps
     - 3,743, 56.3 ps
     - 0, 2.8 ps

The model check by set, release 1.2 (figures outside the bounds and worst optimism; each shift set
equals the functional set at its corner):

.. list-table::
   :header-rows: 1

   * - set
     - base
     - final
   * - SS
     - 4, 12.84 ps (``phy_rx_data[241]`` hold)
     - 0, 2.77 ps (``tl_tx_data[710]`` hold)
   * - TT
     - 4, 12.00 ps
     - 0, 2.73 ps
   * - FF
     - 4, 11.07 ps
     - 0, 2.48 ps

A probe on the base of r45 from its filled layout (r45a, 6 threads): the ECO's reroute also took
the long pin nets' old wire away, as in r43m. After three rounds ``phy_rx_data[237]`` and
``phy_rx_data[241]`` were within their bounds, but two other pin nets under SRAM pairs had come out
long instead (``phy_rx_data[106]`` and ``phy_rx_data[58]``, 68.3 and 60.0 um against bounds of 21.9
and 19.1 um), and the probe was stopped. The crowding at the feet of the pairs moves from net to net
rather than going away.

What release 1.2 leaves open:

* the base's models at ``phy_rx_data[237]`` and ``phy_rx_data[241]``, whose pin nets the router left
  71 and 72 um long under SRAM pair 3; four approaches are recorded in r43;
* the base's functional hold buffers (681 against the aim of 400), on the read data of SRAMs 0 and
  1 (r44a);
* the static drop at the clock root, 2.21% (base) and 2.02% (final) on VDD, within the 3% limit (r44,
  r44b);
* the port hold buffers, about 1,900 a revision, which a boundary buffer does not replace;
* the final's setup and hold slack (+15.6 and +3.7 ps), below release 1.1's within the flow's
  margins, and its port registers' spread of 33.2 ps around the mean arrival, within 47 ps.
