# Culantro-RPL

Culantro-RPL is the flit-mode replay and ACK/NAK engine of one PCIe 6.0 x16 root
port. It numbers the transaction layer's payload flits, holds each one in a
replay buffer of eight SRAMs until the link partner acknowledges it, fills in
the DLP bytes and sends it to the logical PHY. On receive it checks sequence
numbers, drops duplicates and bad flits, raises NAKs and delivers good,
in-order flits to the transaction layer. It is one flat block in ASAP7 at
1.0625 GHz (941 ps), with a register ring on its own 250 MHz clock.

![Routed block](doc/layout.png)

STATUS_PLACEHOLDER

## Targets and results

RESULTS_PLACEHOLDER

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
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off and the project's own checks |

## Documents

- [Specification](doc/specification.rst): pipeline, sizes, clocking and reset
- [Interface](doc/interface.rst): ports, flit format, rules and registers, written to verify from
- [Floorplan](doc/floorplan.rst): outline, macros, pins, power grid and scan
- [Protocol models](doc/protocol_models.rst) and [own checks](doc/checks.rst)
- [Design review](doc/design_review.rst): each finding with its fix and its test
- [Testbench](tb/README.rst) and [runs](runs/)
