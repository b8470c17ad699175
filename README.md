# Culantro-RPL

Culantro-RPL is the flit-mode replay and ACK/NAK engine of one PCIe 6.0 x16 root
port. It numbers the transaction layer's payload flits, holds each one in a
replay buffer of eight SRAMs until the link partner acknowledges it, fills in
the DLP bytes and sends it to the logical PHY. On receive it checks sequence
numbers, drops duplicates and bad flits, raises NAKs and delivers good,
in-order flits to the transaction layer. It is one flat block in ASAP7 at
1.0625 GHz (941 ps), with a register ring on its own 250 MHz clock.

![Base revision, placed and routed](doc/layout.png)

The picture is the base revision routed by run r40, drawn by `flow/picture.tcl` with the wires,
grid and fillers hidden, so the eight SRAMs (green), the four logic streets and the placed cells
show; it is reduced to 800 pixels. The final revision's picture is `doc/layout_final.png`.

**Release 1.0, from run r37 on commit `b74853f`.**
`make release SIGNOFF_FLAGS=--record` on a clean clone of commit `b74853f` (run r37, 9,849 s)
built the base and then the final revision from the RTL to GDS. Each ended in SIGNOFF PASS
(`signoff/culantro_rpl.toml`, `signoff/culantro_rpl_final.toml`), every own check passed on both
(reset X-check, scan shift, floorplan, clocks, pin file and its bad inputs, timing models and their
bad inputs, for the final revision the frozen macros and grid), and then `signoff run --release`
passed on both configurations with nothing open; `make` exited 0. The table of targets below is
from that run, whose sign-off record is `runs/signoff.csv` at commit `f23274c`; the run record
(runs, section r37) has its closing lines.
What the top level needs to place the block, and the list of hand-off files of each revision with
the target that writes them, are in [Integration](doc/integration.rst).

Release 1.0 is rebuilt by `make release` from commit `f23274c`. Main has moved on since (next
section) and is not a release: its timing models fail the stricter model check, which stands in
`signoff/pending`.

## Since release 1.0

Run r40 built both revisions with the flow of this commit and ran `make signoff SIGNOFF_FLAGS=--record`
on them (not on a clean clone); `runs/signoff.csv` holds its record. The run record (runs, sections
r38 to r40) gives the measurements, the attempts and the figures.

- The layout orders each scan chain again once the clock tree is built, along the tree instead of
  by location. Hold buffers on shift links fell from 3,332 to 58 in the base and from 3,798 to 91
  in the final, and the placed cells from 44,586 to 41,698 and from 44,654 to 42,072. The sign-off
  scan check reads the routed order from `4_cts_scan_chains.txt`.
- `make check-models` compares every data port, 4,233 a set, and fails any figure outside its
  bounds whatever the cause; the explanation by the pin's wire is gone. It fails on the release 1.0
  models and on run r40's (see Open findings).
- `make measure-hold` reports where a routed block's hold buffers come from (Own checks, section
  Hold buffer measurement).

| figure | release 1.0 base | r40 base | release 1.0 final | r40 final | source |
|---|---|---|---|---|---|
| setup at SS | +26.1 ps | +17.8 ps | +23.1 ps | +31.9 ps | sign-off slack |
| hold at FF | +5.8 ps | +7.3 ps | +6.3 ps | +7.2 ps | sign-off slack |
| placed cells | 44,586 | 41,698 | 44,654 | 42,072 | sign-off size |
| standard-cell area | 7,891 um2 | 7,713 um2 | 7,952 um2 | 7,788 um2 | sign-off size |
| hold buffers: shift links, ports, functional | 3,332, 2,194, 503 | 58, 2,471, 564 | 3,798, 2,304, 711 | 91, 2,444, 977 | `make cell-breakdown` |
| repair buffers | 4,966 | 5,025 | 4,319 | 5,083 | `make cell-breakdown` |
| power | 93.8 mW | 94.2 mW | 93.9 mW | 94.9 mW | sign-off power |
| static IR drop | 1.68% | 2.13% | 1.68% | 1.76% | sign-off ir |
| wire length | 674 mm | 697 mm | 673 mm | 693 mm | sign-off routing |
| model check, worst optimism at the inputs (SS) | 55.4 ps | 53.6 ps | 57.5 ps | 57.2 ps | `make check-models` |

The chains cost wire: a link that leaves a leaf buffer's group goes to the next group in tree
order, not to the nearest flop, which adds 23 mm of wire, and with it some switching power on the
flops' outputs. Setup at SS is 8 ps below release 1.0 in the base, on the path from `rst_n` to the
read path's reset register, and 9 ps above it in the final. Power and IR drop stay within their
limits but above release 1.0's figures.

The base RTL is frozen at commit `fdbf009`. The final revision is that RTL and testbench with the
patches in `eco/final/` (selective replay), built by `make REVISION=final` in `build/final` inside
the base's outline (core 309.744 by 88.290 um, die 311.904 by 92.070 um), pins, macros and grid.

## Targets and results of release 1.0

| target | limit | base | final | source |
|---|---|---|---|---|
| core clock, setup at SS | 941 ps | +26.1 ps | +23.1 ps | sign-off slack |
| hold at FF | 0 | +5.8 ps | +6.3 ps | sign-off slack |
| shift mode, setup at SS | 10 ns | +644 ps | +605 ps | sign-off slack |
| TL transmit to PHY transmit | 5 cycles | 5 | 5 | bench `latency` |
| NAK (and selective NAK) to first resent beat | 8 cycles | 6 | 6 | bench `nak`, `selective` |
| transmit and receive rate | 2.0 cycles a flit | 2.000, 2.000 | 2.000, 2.000 | bench `workload` |
| placed cells | about 48,000 (ceiling 96,000) | 44,586 | 44,654 | sign-off size |
| utilization, base definition | 44% (final about 48%) | 44.02% | 44.30% | `make check-floorplan` |
| SLVT share | 25% of cells | 1.96% | 2.06% | `make check-clocks` |
| static IR drop | 3% a rail | 1.68% | 1.68% | sign-off ir |
| SRAM clock lead at FF | 40 ps | 49.2 ps | 55.8 ps | `make check-clocks` |
| port registers around the mean arrival | 47 ps | 22.2 ps | 18.6 ps | sign-off clocks |
| clock insertion at SS | | 260 ps | 275 ps | sign-off clocks |
| power | | 93.8 mW | 93.9 mW | sign-off power (SRAMs at 4 mW each) |
| scan | 40 chains, at most 450 | 15,143 flops, shift passes | 15,212 flops, shift passes | `make scan-check` |
| DRC, LVS | no new class of error | pass | pass | sign-off drc, lvs |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | sign-off mutants |
| coverage | 90% | 100% lines, 99.6% branches | 100% lines and branches | sign-off coverage |
| pins, LEF against pin file | equal | 4,235 equal | 4,235 equal, and equal to the base's | `make check-pins` |
| timing models against the block | 5 ps optimistic, 28 pessimistic | 6 sets pass | 6 sets pass | `make check-models` |
| frozen outline, pins, macros, grid | unchanged | | equal | sign-off frozen, `make check-frozen` |

## Open findings

Sign-off passes on both revisions of run r40. What is open is listed with its figure and cause;
`signoff/pending` holds the one own check that fails:

- Timing models at the bus and scan inputs (`check-models` in `signoff/pending`). Under the
  neighbour's BUFx2 the block's hold requirement at an input whose pin drives a long wire is above
  the model's, by up to 53.6 ps at SS in run r40's base (`phy_rx_data[120]`) and 57.2 ps in its
  final (`tl_tx_data[930]`), and 2,651 and 2,645 figures a set at SS lie outside the bounds. The bus registers sit
  tens of microns from their pins, and the pins under the SRAM pairs have no row within 10 um.
  A buffer at every input pin closed the base but not the final revision in five forms (runs r39b
  to r39f), so the flow places none. A top that uses the models must time hold flat at the bus and
  scan inputs (Integration, section Timing models).
- Port hold buffers: 2,471 in the base and 2,444 in the final, on about 1,500 inputs. They follow
  from the interface budget (a minimum input delay of 0 from the mean arrival, 8 ps of uncertainty
  and the derates on the unshared clock path), not from late input registers, which sit within a
  few picoseconds of the mean; clocking those registers earlier moved the buffers to the next stage
  (run r39g). No routed input has less than 14.5 ps (base) or 15.1 ps (final) of hold slack at FF against the
  5 ps that repair aims at, so part of them could come out on the routed block; the flow does not
  try that yet.
- Against release 1.0, run r40's base loses setup margin (+17.8 against +26.1 ps), and both
  revisions use more power (+0.4 and +0.9 mW) and show more IR drop (2.13% and 1.76% against 1.68%),
  as the table above gives; all stay within their limits.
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
- The ECO's repair rounds do not always converge: with buffers at the input pins the final
  revision's rounds drifted apart (runs r39d and r39e), and without them both revisions close in
  three rounds.
- Cell counts: the final revision adds 69 flops and about 51 synthesized cells, not the planned 8%;
  placed cells are about 42,000 against the estimate of 48,000, as measured.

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

`make ci` builds both revisions, base first. On this machine it took 585 s on a clean clone of
commit `4a108b4`, with an empty home as CI runs it, and 760 s on one of commit `f23274c`, whose
landing CI run took 786 s.

## Documents

- [Specification](doc/specification.rst): pipeline, sizes, clocking and reset
- [Interface](doc/interface.rst): ports, flit format, rules and registers, written to verify from
- [Floorplan](doc/floorplan.rst): outline, macros, pins, power grid and scan
- [Protocol models](doc/protocol_models.rst) and [own checks](doc/checks.rst)
- [Design review](doc/design_review.rst): each finding with its fix and its test
- [Testbench](tb/README.rst) and [runs](runs/)
