# Culantro-RPL

Culantro-RPL is the flit-mode replay and ACK/NAK engine of one PCIe 6.0 x16 root
port. It numbers the transaction layer's payload flits, holds each one in a
replay buffer of eight SRAMs until the link partner acknowledges it, fills in
the DLP bytes and sends it to the logical PHY. On receive it checks sequence
numbers, drops duplicates and bad flits, raises NAKs and delivers good,
in-order flits to the transaction layer. It is one flat block in ASAP7 at
1.0625 GHz (941 ps), with a register ring on its own 250 MHz clock.

![Base revision, placed and routed](doc/layout.png)

The picture is the base revision of release 1.2 (run r47), drawn by `flow/picture.tcl` with the
wires, grid and fillers hidden, so the eight SRAMs (green), the four logic streets and the placed
cells show; it is reduced to 800 pixels. The final revision's picture is `doc/layout_final.png`.

**Release 1.2, from run r47 on commit `c9f5664`.** The commits after it change documents,
records and a report script (`flow/input_slack.tcl`) only. `make release SIGNOFF_FLAGS=--record` on a clean clone of that commit (run r47,
8,475 s) built the base and then the final revision from the RTL to GDS. Each ended in SIGNOFF
PASS (`signoff/culantro_rpl.toml`, `signoff/culantro_rpl_final.toml`), `signoff run --release`
passed on both configurations, and every own check passed on both (reset X-check, scan shift,
floorplan, clocks, pin file and its bad inputs, the timing models on every set and the model
check's bad inputs, for the final revision the frozen macros and grid), so `make` ended with exit
0 and `signoff/pending` is empty. The run's sign-off record is `runs/signoff.csv`; the run record
(runs, sections r43 to r47) has the attempts and the figures. What the top level needs to place the
block, and the list of hand-off files of each revision with the target that writes them, are in
[Integration](doc/integration.rst).

Release 1.2 was first built from commit `c8fcd2d` (run r45). That build passed sign-off on both
revisions, but the base's timing models failed at two inputs, `phy_rx_data[237]` and
`phy_rx_data[241]` (up to 12.8 ps optimistic at SS), whose pin nets the router had left 71 and 72
um long; run r47 replaces it. Its final revision is the same layout, and the base differs in the
routes of three input pin nets under SRAM pair 3 (run record, sections r46 and r47).

Releases 1.1 (run r42) and 1.0 (run r37) are rebuilt by `make release` from commits `4f22304` and
`f23274c`.

## Changes since release 1.1

For the top level, release 1.2 keeps the pins, the pin file, the outline, the macros and the supply
grid of both revisions, and brings new views: netlist, extraction, DEF, GDS and timing models. The
timing models of both revisions hold within their bounds at every port, against 3,570 (base) and
3,743 (final) figures a set outside them in release 1.1, so a top can time the block from its models
(Integration, section Timing models). The clock insertion, the hold slack at the ports and the scan
chain order changed (Integration, sections Clocks, Port budgets and Scan).

- Every input but the clocks drives one fixed buffer in the nearest free row place to its pin, and
  the router is led to keep the pin's net short: bounded to 1.15 times the pin-to-buffer distance
  plus 2 um and routed first (Floorplan, section Boundary buffers; run record r43). A pin net under
  an SRAM that the router still takes past its bound is routed again in the ECO, on M2 to M4 in the
  strip below the SRAMs (run record r46). The routed wire of an input pin's net fell from 63 um
  (base) and 66 um (final) at the median to 14 um, and the pin nets over 8 fF of wire from 1,501 and
  1,596 to none.
- Each SRAM's clock branch is chosen by its lead over the registers that launch into it and by the
  hold slack on its read data, isolated from the tree where the lead allows (Floorplan, section
  Clock tree). The final revision's functional hold buffers fell from 984 to 273 and its
  mean clock arrival at SS from 308 to 277 ps.
- The ECO routes again, bounded and first, the nets that its repairs leave over a limit once routed,
  and the nets of register clock pins over the tree's slew limit, and once timing and limits are
  clean it routes the pin nets that came out long in the strip, as a trial that it takes back if the
  router leaves violations (Floorplan, section Routing).
- `make pin-nets` reports the routed wire of every input pin's net by group, and `make
  cell-breakdown` counts the boundary buffers as a kind of their own.

Each release's figures from its own release run (the cell kinds from `make cell-breakdown`):

| figure | 1.1 base | 1.2 base | 1.1 final | 1.2 final | source |
|---|---|---|---|---|---|
| setup at SS | +18.5 ps | +31.4 ps | +26.7 ps | +15.6 ps | sign-off slack |
| hold at FF | +4.9 ps | +9.9 ps | +6.0 ps | +3.7 ps | sign-off slack |
| shift mode, setup at SS | +636 ps | +547 ps | +664 ps | +589 ps | sign-off slack |
| placed cells | 40,168 | 42,744 | 41,139 | 42,604 | sign-off size |
| boundary buffers (BUFx4f, BUFx8, BUFx12f) | none | 2,118 (1,475, 636, 7) | none | 2,118 (1,374, 737, 7) | `make cell-breakdown` |
| standard-cell area | 7,655 um2 | 7,948 um2 | 7,732 um2 | 7,951 um2 | sign-off size |
| hold buffers: shift links, ports, functional | 55, 1,747, 292 | 91, 1,992, 681 | 66, 1,718, 984 | 60, 1,888, 273 | `make cell-breakdown` |
| repair buffers | 4,874 | 4,729 | 4,901 | 4,840 | `make cell-breakdown` |
| clock tree buffers | 733 | 762 | 976 | 983 | `make cell-breakdown` |
| power | 93.3 mW | 97.8 mW | 93.6 mW | 97.9 mW | sign-off power |
| static IR drop | 1.67% | 2.22% | 1.67% | 2.02% | sign-off ir |
| wire length | 686 mm | 707 mm | 679 mm | 709 mm | sign-off routing |
| mean clock arrival at SS | 281 ps | 282 ps | 308 ps | 277 ps | `make check-clocks` |
| least SRAM lead at FF | 53.8 ps | 53.0 ps | 67.4 ps | 54.0 ps | `make check-clocks` |
| SLVT share | 2.65% | 2.22% | 2.79% | 2.71% | `make check-clocks` |
| input pin nets: median and longest wire | 63 um, 176 um | 14 um, 36 um | 66 um, 185 um | 14 um, 26 um | `make pin-nets` |
| model check at SS: figures outside, worst optimism | 3,570, 60.2 ps | 0, 4.2 ps (passes) | 3,743, 56.3 ps | 0, 2.8 ps (passes) | `make check-models` |

Against release 1.1, release 1.2 keeps sign-off, shift timing, the port budgets, the port registers'
spread within its limit, the SLVT share, DRC and LVS, the frozen outline, pins, macros and grid of
the final, the bench figures and the shift-link hold buffers within 500. These moved:

- the base's functional hold buffers rose from 292 to 681, above the aim of 400, since SRAMs 0 and
  1 keep their clock lead on branches with little read hold slack (run r44a tried the other way);
- the port hold buffers did not fall, since a boundary buffer adds too little delay at FF to stand
  for the 25 ps that an input needs;
- the static drop rose to 2.22% (base) and 2.02% (final) on VDD, within the 3% limit, at the clock
  root, where the isolation buffers of four SRAM branches stand beside it (run r44);
- power rose by about 4.5 mW a revision, with the 2,118 boundary buffers;
- the final's setup and hold slack at sign-off (+15.6 and +3.7 ps) lie below release 1.1's (+26.7
  and +6.0 ps), within the flow's margins, and its port registers spread 33.2 ps around the mean
  arrival, against 10.5 ps, within the limit of 47 ps.

## Changes from release 1.0 to 1.1

For the top level, release 1.1 keeps the pins, the pin file, the outline, the macros and the supply
grid of both revisions, and brings new views: netlist, extraction, DEF, GDS and timing models. The
clock insertion and the hold slack at the ports changed (Integration, sections Clocks and Port
budgets). The scan chains keep their flops and ports in a new order, which the layout writes to
`4_cts_scan_chains.txt`.

- The layout orders each scan chain again once the clock tree is built, along the tree instead of
  by location (runs r39 and r40). Hold buffers on shift links fell from 3,332 to 55 in the base and
  from 3,798 to 66 in the final.
- Hold repair no longer pads ends that already meet its 5 ps margin, the delay cells serve hold
  repair only, and global route repairs the slew and load limits that its routes break (run r41).
  Hold buffers at the ports fell from 2,194 to 1,747 in the base and from 2,304 to 1,718 in the
  final, and the ECO starts from fewer violations.
- `make check-models` compares every data port, 4,233 a set, and fails any figure outside its
  bounds whatever the cause. It fails on release 1.0's models and on release 1.1's.
- `make measure-hold` reports where a routed block's hold buffers come from (Own checks, section
  Hold buffer measurement).

Each release's figures from its own release run (the cell breakdown of release 1.0 from a rebuild
of commit `f23274c`, which gave the same sign-off figures):

| figure | 1.0 base | 1.1 base | 1.0 final | 1.1 final | source |
|---|---|---|---|---|---|
| setup at SS | +26.1 ps | +18.5 ps | +23.1 ps | +26.7 ps | sign-off slack |
| hold at FF | +5.8 ps | +4.9 ps | +6.3 ps | +6.0 ps | sign-off slack |
| placed cells | 44,586 | 40,168 | 44,654 | 41,139 | sign-off size |
| standard-cell area | 7,891 um2 | 7,655 um2 | 7,952 um2 | 7,732 um2 | sign-off size |
| hold buffers: shift links, ports, functional | 3,332, 2,194, 503 | 55, 1,747, 292 | 3,798, 2,304, 711 | 66, 1,718, 984 | `make cell-breakdown` |
| repair buffers | 4,966 | 4,874 | 4,319 | 4,901 | `make cell-breakdown` |
| power | 93.8 mW | 93.3 mW | 93.9 mW | 93.6 mW | sign-off power |
| static IR drop | 1.68% | 1.67% | 1.68% | 1.67% | sign-off ir |
| wire length | 674 mm | 686 mm | 673 mm | 679 mm | sign-off routing |
| mean clock arrival at SS | 260 ps | 281 ps | 275 ps | 308 ps | `make check-clocks` |
| model check at SS: figures outside, worst optimism | 2,910, 55.4 ps | 3,570, 60.2 ps | 3,482, 57.5 ps | 3,743, 56.3 ps | `make check-models` |

The constraint margins are those of release 1.0: 28 ps of setup and 8 ps of hold uncertainty, 5%
derates (10% on the SRAM), and repair margins of 10 ps for setup and 5 ps for hold. The ECO stops at
the first round that leaves no violation on the router's extraction, so where sign-off's slack lands
above those margins differs from run to run: the base's setup slack is 7.6 ps below release 1.0's
and its hold slack 0.9 ps below, the final's setup slack 3.6 ps above and its hold slack 0.3 ps
below. More model figures lie outside their bounds than with release 1.0 (3,570 and 3,743 against
2,910 and 3,482 at SS), because fewer hold buffers now stand near the input pins and the pin nets
are longer (see Open findings).

The base RTL is frozen at commit `fdbf009`. The final revision is that RTL and testbench with the
patches in `eco/final/` (selective replay), built by `make REVISION=final` in `build/final` inside
the base's outline (core 309.744 by 88.290 um, die 311.904 by 92.070 um), pins, macros and grid.

## Targets and results of release 1.2

| target | limit | base | final | source |
|---|---|---|---|---|
| core clock, setup at SS | 941 ps | +31.4 ps | +15.6 ps | sign-off slack |
| hold at FF | 0 | +9.9 ps | +3.7 ps | sign-off slack |
| shift mode, setup at SS | 10 ns | +547 ps | +589 ps | sign-off slack |
| TL transmit to PHY transmit | 5 cycles | 5 | 5 | bench `latency` |
| NAK (and selective NAK) to first resent beat, worst case | 8 cycles | 7 | 7 | specification, section NAK to replay (benches `nak` and `selective` measure 6) |
| transmit and receive rate | 2.0 cycles a flit | 2.000, 2.000 | 2.000, 2.000 | bench `workload` |
| placed cells | about 48,000 (ceiling 96,000) | 42,744 | 42,604 | sign-off size |
| utilization, base definition | 44% (final about 48%) | 44.02% | 44.30% | `make check-floorplan` |
| SLVT share | 25% of cells | 2.22% | 2.71% | `make check-clocks` |
| static IR drop | 3% a rail | 2.22% | 2.02% | sign-off ir |
| SRAM clock lead at FF | 40 ps | 53.0 ps | 54.0 ps | `make check-clocks` |
| port registers around the mean arrival | 47 ps | 15.9 ps | 33.2 ps | sign-off clocks |
| register clock slew at TT | 60 ps | 36.3 ps | 33.3 ps | sign-off clocks |
| clock insertion at SS (mean) | | 282 ps | 277 ps | `make check-clocks` |
| power | | 97.8 mW | 97.9 mW | sign-off power (SRAMs at 4 mW each) |
| scan | 40 chains, at most 450 | 15,143 flops, shift passes | 15,212 flops, shift passes | `make scan-check` |
| DRC, LVS | no new class of error | pass | pass | sign-off drc, lvs |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | sign-off mutants |
| coverage | 90% | 100% lines, 99.6% branches | 100% lines and branches | sign-off coverage |
| pins, LEF against pin file | equal | 4,235 equal | 4,235 equal, and equal to the base's | `make check-pins` |
| timing models against the block | 5 ps optimistic, 28 pessimistic | 6 sets pass | 6 sets pass | `make check-models` |
| frozen outline, pins, macros, grid | unchanged | | equal | sign-off frozen, `make check-frozen` |

## Open findings

Sign-off and every own check pass on both revisions of run r47, and `signoff/pending` is empty.
What is open is listed with its figure and cause:

- The base's functional hold buffers: 681 against the aim of 400 (the final has 273). SRAMs 0 and 1
  have no clock branch that keeps both 52 ps of lead and 55 ps of read hold slack at the tree, so
  they keep the branch with the most lead (59.6 to 61.1 ps) and their read data takes 488 hold
  buffers in street 1. Taking the branch with the most read hold slack at the lead floor (run r44a)
  saved 68 of them and drew a route with eight long pin nets instead of two. Of the branches that the
  tree stage tries for them, those that keep 52 ps of lead leave at most 34.5 ps (SRAM 0) and 22.5
  ps (SRAM 1) of read hold slack, and those with 55 ps of read hold slack keep at most 33.0 and 39.0
  ps of lead (run record r46, probe r46d).
- Static IR drop: 2.22% (base) and 2.02% (final) on VDD, within the 3% limit, against 1.67% and
  1.60% in release 1.1. The worst spot is the clock root, beside which the tree stage places the
  isolation buffers of four SRAM branches (run r44). Spreading them drew a new route with 18 long
  pin nets after the first ECO round (run r44b), so they stay; the top keeps 0.78% (base) and 0.98%
  (final) of the chip's budget on VDD.
- Port hold buffers: 1,992 in the base and 1,888 in the final, in 1,698 and 1,636 chains, against
  1,747 and 1,718 in release 1.1. Their cause is the interface budget (a minimum input delay of 0 from the
  mean arrival, 8 ps of uncertainty and the derates on the unshared clock path): an input needs about
  25 ps between pin and register at FF, and a boundary buffer adds too little of it to replace them.
- The final's setup and hold slack at sign-off (+15.6 and +3.7 ps) lie below release 1.1's (+26.7
  and +6.0 ps), within the same margins; its worst setup path runs from `phy_tx_ready` through its
  BUFx12f (Specification, section Input boundary). Its port registers spread 33.2 ps around the
  mean arrival at SS, against 10.5 ps in release 1.1 and the limit of 47 ps.
- The pin nets under the SRAM pairs run in a strip whose feet are full: held to the strip from
  global route on, every one of them stayed short but the base's ECO found no room for its own
  reroutes there (run r46a), so the flow routes again in the strip only those that the router left
  long, and a net so rerouted can push a neighbour up, as `phy_rx_data[226]` in r47, which the next
  round routes again. A layout where the trial is taken back keeps its long pin nets, and the model
  check would then fail on them.
- The models leave out exceptions given with -through or -to (the ring's crossing bounds stay
  inside the block), and paths through an SRAM rest on its typical-only view: figures there are
  estimates at SS and FF.
- The resolved constraints in the views keep reference pins inside the block; a top that reads
  the models uses the port budgets against its own clock arrival instead.
- One control mutant survives in each revision (ingress `head_last` stuck at 1): it keeps
  `tl_tx_ready` high after a framing error during a replay, which the interface allows either way.
- The testbench's own list of what it does not check is in [tb/README.rst](tb/README.rst),
  sections "What is not checked" and "Open findings".
- The drc check samples 64 of 320 windows a draw.
- The ECO's repair rounds still drift on some changes: the repairs time new nets as straight wires,
  which the router then takes round the SRAMs, and in runs r41c and r41d a single pin over its
  limit cost a round 100 ps. The release's flow closes the final in two rounds and the base's
  violations in two.
- Cell counts: the final revision adds 69 flops and about 51 synthesized cells, not the planned 8%;
  placed cells are about 42,700 against the estimate of 48,000, as measured, 2,118 of them boundary
  buffers.

## Building

The build needs the installed tools of this machine: the synthesis, place and
route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD and KLayout for pictures and the GDS, Verilator for the testbench,
rumur for the protocol models, and the sign-off command `signoff`, which is
the project's sign-off and is not part of this repository. `build/` holds every
result and is never committed.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design and bench checks, synthesis, the layout flow through global placement, equivalence of the placed netlist, sign-off's early checks on the placed DEF, and the floorplan and scan checks |
| `make synth` | synthesis, with a cell and area report |
| `make bench` | the testbench, every run |
| `make model` | the protocol models (not in CI) |
| `make place`, `make route`, `make gds` | the layout flow by stage |
| `make views` | hand-off views of both revisions' routed blocks: LEF, pin file, Liberty and SDC by mode and corner, netlist, sign-off's SPEF, DEF, GDS |
| `make check-pins`, `make check-models` | one revision's LEF against its pin file (and the final's pin file against the base's), and its timing models against the block |
| `make measure-hold`, `make cell-breakdown` | where a routed revision's hold buffers come from, and its placed cells by kind |
| `make signoff` | both revisions, base first, from a clean checkout to GDS, then each one's whole sign-off, own checks, views, pin and model checks |
| `make release` | `make signoff`, then `signoff run --release` on both configurations (into `build/release`) |
| `make REVISION=final TARGET` | any target for the final revision, in `build/final` (`make check-frozen` compares its macros and grid with the base's) |

`make ci` builds both revisions, base first. On this machine it took 692 s on a clean clone of
commit `1bbeb8f`, with an empty home as CI runs it and nothing else running, 585 s on one of commit
`4a108b4`, and 760 s on one of commit `f23274c`, whose landing CI run took 786 s.

## Documents

- [Specification](doc/specification.rst): pipeline, sizes, clocking and reset
- [Interface](doc/interface.rst): ports, flit format, rules and registers, written to verify from
- [Floorplan](doc/floorplan.rst): outline, macros, pins, power grid and scan
- [Protocol models](doc/protocol_models.rst) and [own checks](doc/checks.rst)
- [Design review](doc/design_review.rst): each finding with its fix and its test
- [Testbench](tb/README.rst) and [runs](runs/)
