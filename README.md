# Culantro-RPL

Culantro-RPL is the flit-mode replay and ACK/NAK engine of one PCIe 6.0 x16 root
port. It numbers the transaction layer's payload flits, holds each one in a
replay buffer of eight SRAMs until the link partner acknowledges it, fills in
the DLP bytes and sends it to the logical PHY. On receive it checks sequence
numbers, drops duplicates and bad flits, raises NAKs and delivers good,
in-order flits to the transaction layer. It is one flat block in ASAP7 at
1.0625 GHz (941 ps), with a register ring on its own 250 MHz clock.

![Routed block](doc/layout.png)

The picture is the routed base revision of run r28, drawn by
`make route-picture` (`flow/picture.tcl`) and reduced to 800 pixels.

**Base revision signed off.** `make signoff` on a clean checkout (run r29)
rebuilt the block from the RTL to GDS, the whole sign-off run
(`signoff run signoff/culantro_rpl.toml`) ended in SIGNOFF PASS with its
figures within the record of `runs/signoff.csv` (written by run r28, whose
layout r29 reproduces), the project's own checks (reset X-check, scan shift,
floorplan, clocks) passed, the hand-off views were written, and the target
exited 0. The final revision (selective replay) is not started.

The RTL of the base revision is frozen at commit `fdbf009`, with a core of
309.744 by 88.290 um in a die of 311.904 by 92.070 um (44.02% utilization
of the measured base netlist). The block is one flat level, so its own timing
is its flat timing.

## Targets and results

Figures are from the sign-off run of r28 unless the row says otherwise; r29
gave the same within the record's 2%. The netlist is proved equal to the RTL
by sign-off's rtl and equiv checks.

| target | limit | measured | source |
|---|---|---|---|
| core clock | 941 ps | met: setup +19.1 ps at SS, hold +5.3 ps at FF | sign-off slack |
| shift mode | 10 ns | met: setup +697 ps at SS | sign-off slack |
| TL transmit to PHY transmit | 5 cycles | 5 | bench `latency` |
| NAK to first replayed beat | 8 cycles | 6 | bench `nak` |
| transmit rate | 2.0 cycles a flit | 2.000 | bench `workload` |
| receive rate | 2.0 cycles a flit | 2.000 | bench `workload` |
| ACK-retire loop | one cycle | met, +61 ps at SS | OpenSTA on the r28 sign-off extraction |
| placed cells | about 48,000 (ceiling 96,000) | 48,239 | sign-off size |
| utilization, base netlist | 44% | 44.02% | `make check-floorplan` |
| SLVT share | 25% of cells | 12.2% | `make check-clocks` |
| static IR drop | 3% a rail | 1.67% (VSS), 1.55% (VDD) | sign-off ir |
| SRAM clock lead at FF | 40 ps | 49.3 ps at least (SRAM 3) | `make check-clocks` |
| port registers around the mean arrival | 47 ps (5% of the period) | 21.1 ps at SS | sign-off clocks |
| scan | 40 chains, at most 450 | 40 chains, 394 at most, shift passes | `make scan-check` on the final netlist |
| DRC, LVS | no new class of error | pass | sign-off drc, lvs |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off mutants |
| coverage | 90% lines and branches | 100% lines, 99.6% branches | sign-off coverage |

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
| `make views` | hand-off views of the routed block: LEF, Liberty and SDC by mode and corner, netlist, SPEF, DEF, GDS |
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off, the project's own checks and the views |

## Documents

- [Specification](doc/specification.rst): pipeline, sizes, clocking and reset
- [Interface](doc/interface.rst): ports, flit format, rules and registers, written to verify from
- [Floorplan](doc/floorplan.rst): outline, macros, pins, power grid and scan
- [Protocol models](doc/protocol_models.rst) and [own checks](doc/checks.rst)
- [Design review](doc/design_review.rst): each finding with its fix and its test
- [Testbench](tb/README.rst) and [runs](runs/)
