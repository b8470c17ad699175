# Culantro-RPL

Culantro-RPL is the flit-mode replay and ACK/NAK engine of one PCIe 6.0 x16 root
port. It numbers the transaction layer's payload flits, holds each one in a
replay buffer of eight SRAMs until the link partner acknowledges it, fills in
the DLP bytes and sends it to the logical PHY. On receive it checks sequence
numbers, drops duplicates and bad flits, raises NAKs and delivers good,
in-order flits to the transaction layer. It is one flat block in ASAP7 at
1.0625 GHz (941 ps), with a register ring on its own 250 MHz clock.

![Base revision, placed and routed](doc/layout.png)

The picture is the base revision routed by run r37, drawn by `flow/picture.tcl` with the wires,
grid and fillers hidden, so the eight SRAMs (green), the four logic streets and the placed cells
show; it is reduced to 800 pixels. The final revision's picture is `doc/layout_final.png`.

**Release 1.0, from run r37 on commit `b74853f`.**
`make release SIGNOFF_FLAGS=--record` on a clean clone of commit `b74853f` (run r37, 9,849 s)
built the base and then the final revision from the RTL to GDS. Each ended in SIGNOFF PASS
(`signoff/culantro_rpl.toml`, `signoff/culantro_rpl_final.toml`), every own check passed on both
(reset X-check, scan shift, floorplan, clocks, pin file and its bad inputs, timing models and their
bad inputs, for the final revision the frozen macros and grid), and then `signoff run --release`
passed on both configurations with nothing open; `make` exited 0. The figures below are from that
run; `runs/signoff.csv` holds its record, and the run record (runs, section r37) its closing lines.
What the top level needs to place the block, and the list of hand-off files of each revision with
the target that writes them, are in [Integration](doc/integration.rst).

The base RTL is frozen at commit `fdbf009`. The final revision is that RTL and testbench with the
patches in `eco/final/` (selective replay), built by `make REVISION=final` in `build/final` inside
the base's outline (core 309.744 by 88.290 um, die 311.904 by 92.070 um), pins, macros and grid.

## Targets and results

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

Nothing that a check judges is open: both configurations pass `signoff run --release`, and
`signoff/pending` does not exist. These are the weaknesses that remain, each with its figure and
cause:

- Timing models at inputs with a long pin wire: under the neighbour's BUFx2 the block's hold
  requirement is above the model's by up to 14.0 ps in the base and 51.0 ps in the final
  (`phy_rx_data[0]`, whose pin drives 29 fF of wire to a hold buffer in the final layout), because
  the model treats the pin as a capacitance and a ramp while sign-off's timer folds the wire into
  the driver. On a ramp the two agree within 1.4 ps, which is how the check tells this cause from a
  model error. A top that uses the models keeps that much hold margin at those inputs or times hold
  flat (Integration, section Timing models). A pin buffer next to each long-wired input would remove
  it; the layout does not place one.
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
- The ECO converges in three to five rounds; on the final revision a round that cleared a slew
  limit cost setup, which the next round restored (run r34).
- Cell counts: the final revision adds 69 flops and about 51 synthesized cells, not the planned 8%;
  placed cells are about 44,600 against the estimate of 48,000, as measured.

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
| `make signoff` | both revisions, base first, from a clean checkout to GDS, then each one's whole sign-off, own checks, views, pin and model checks |
| `make release` | `make signoff`, then `signoff run --release` on both configurations (into `build/release`) |
| `make REVISION=final TARGET` | any target for the final revision, in `build/final` (`make check-frozen` compares its macros and grid with the base's) |

## Documents

- [Specification](doc/specification.rst): pipeline, sizes, clocking and reset
- [Interface](doc/interface.rst): ports, flit format, rules and registers, written to verify from
- [Floorplan](doc/floorplan.rst): outline, macros, pins, power grid and scan
- [Protocol models](doc/protocol_models.rst) and [own checks](doc/checks.rst)
- [Design review](doc/design_review.rst): each finding with its fix and its test
- [Testbench](tb/README.rst) and [runs](runs/)
