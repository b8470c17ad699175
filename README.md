# Culantro-RPL

Culantro-RPL is the flit-mode replay and ACK/NAK engine of one PCIe 6.0 x16 root
port. It numbers the transaction layer's payload flits, holds each one in a
replay buffer of eight SRAMs until the link partner acknowledges it, fills in
the DLP bytes and sends it to the logical PHY. On receive it checks sequence
numbers, drops duplicates and bad flits, raises NAKs and delivers good,
in-order flits to the transaction layer. It is one flat block in ASAP7 at
1.0625 GHz (941 ps), with a register ring on its own 250 MHz clock.

![Base revision, placed and routed](doc/layout.png)

The picture is the base revision routed by run r33, drawn by `flow/picture.tcl` with the wires,
grid and fillers hidden, so the eight SRAMs (green), the four logic streets and the placed cells
show; it is reduced to 800 pixels. The final revision's picture is `doc/layout_final.png`.

**Both revisions signed off.** `make signoff SIGNOFF_FLAGS=--record` on a clean clone of commit
`a2de3aa` (run r33, 60 minutes) built the base and then the final revision from the RTL to GDS.
Each ended in SIGNOFF PASS (`signoff/culantro_rpl.toml`, `signoff/culantro_rpl_final.toml`), the
project's own checks (reset X-check, scan shift, floorplan, clocks, and for the final revision the
frozen macros and grid) passed, the hand-off views were written, and the target exited 0. The
figures below are from that run; `runs/signoff.csv` holds its record. Release 1.0
(`signoff run --release`) has not been run yet.

The base RTL is frozen at commit `fdbf009`. The final revision is that RTL and testbench with the
patches in `eco/final/` (selective replay), built by `make REVISION=final` in `build/final` inside
the base's outline (core 309.744 by 88.290 um, die 311.904 by 92.070 um), pins, macros and grid.

## Targets and results

| target | limit | base | final | source |
|---|---|---|---|---|
| core clock, setup at SS | 941 ps | +22.3 ps | +25.4 ps | sign-off slack |
| hold at FF | 0 | +5.6 ps | +6.3 ps | sign-off slack |
| shift mode, setup at SS | 10 ns | +641 ps | +610 ps | sign-off slack |
| TL transmit to PHY transmit | 5 cycles | 5 | 5 | bench `latency` |
| NAK (and selective NAK) to first resent beat | 8 cycles | 6 | 6 | bench `nak`, `selective` |
| transmit and receive rate | 2.0 cycles a flit | 2.000, 2.000 | 2.000, 2.000 | bench `workload` |
| placed cells | about 48,000 (ceiling 96,000) | 44,561 | 44,497 | sign-off size |
| utilization, base definition | 44% (final about 48%) | 44.02% | 44.30% | `make check-floorplan` |
| SLVT share | 25% of cells | 1.97% | 2.07% | `make check-clocks` |
| static IR drop | 3% a rail | 1.69% | 1.68% | sign-off ir |
| SRAM clock lead at FF | 40 ps | 48.6 ps | 55.9 ps | `make check-clocks` |
| port registers around the mean arrival | 47 ps | 21.6 ps | 17.9 ps | sign-off clocks |
| clock insertion at SS | | 261 ps | 275 ps | sign-off clocks |
| power | | 93.7 mW | 93.9 mW | sign-off power (SRAMs at 4 mW each) |
| scan | 40 chains, at most 450 | 15,143 flops, shift passes | 15,212 flops, shift passes | `make scan-check` |
| DRC, LVS | no new class of error | pass | pass | sign-off drc, lvs |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | sign-off mutants |
| coverage | 90% | 100% lines, 99.6% branches | 100% lines and branches | sign-off coverage |
| frozen outline, pins, macros, grid | unchanged | | equal | sign-off frozen, `make check-frozen` |

## Open findings

- One control mutant survives in each revision (ingress `head_last` stuck at 1): it keeps
  `tl_tx_ready` high after a framing error during a replay, which the interface allows either way.
- The testbench's own list of what it does not check is in [tb/README.rst](tb/README.rst),
  sections "What is not checked" and "Open findings".
- The ECO stage stops after three repair rounds without failing if a violation were left; sign-off
  would catch it (r33 ended with none on both revisions).
- The drc check samples 64 of 320 windows a draw.
- The timing models leave out exceptions given with -through or -to, and `make check-models` finds
  the base models of r29 outside its bounds at several ports (extraction differences and one
  broken arc); the integration notes and a model rewrite are still to come, with release 1.0.
- Cell counts: the final revision adds 69 flops and 51 synthesized cells, not the planned 8%; the
  placed counts are as measured.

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
