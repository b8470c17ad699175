Own checks
==========

Besides the testbench and the sign-off, two project checks look at what the
testbench cannot see: whether the resets bring every control output out of the
unknown state, and whether the stitched scan chains shift as the layout lists
them. Both run in the simulator in four states. They are make targets, and each
has a bad input under ``tests/cases`` on which it is seen to fail.

.. list-table::
   :header-rows: 1

   * - target
     - what it runs
     - passes when
   * - ``make xcheck``
     - reset check on the RTL and on a netlist, idle and with traffic
       (``xcheck-rtl``, ``xcheck-netlist``)
     - all four runs print ``XCHECK PASS`` and exit 0
   * - ``make scan-check NETLIST=... CHAINS=...``
     - shift of every chain of a stitched netlist
     - the run prints ``SCAN PASS`` and exits 0
   * - ``make check-cases NETLIST=... CHAINS=...``
     - both checks on their bad inputs
     - each check fails with the expected finding

A run that does not reach its pass line, a missing file or a simulator error
fails the target. Logs and generated files are kept in ``build/checks``.

Cell models
-----------

The kit ships behavioural Verilog for its RVT cells only. ``tests/cell_models.py``
writes ``build/checks/cells/asap7_cells.v`` from them at run time, with a copy
of each cell for the L and SL suffixes. Netlists run without the specify blocks,
so all gates have zero delay. We give each flop and latch output a delay of
10 ps in that copy. A clock gate adds delta cycles but no time, so without the
delay, whether a flop behind a gate sees data launched at the same edge would
depend on the simulator's event order. (The runs of both checks on the
synthesized netlist gave the same results without it.) The SRAM
is the testbench's model (``tb/models``), which writes as the macro does. The
kit's model ORs new data into the old word.

Reset check
-----------

``tests/reset_xcheck_tb.sv`` drives the top through its ports, so the same
testbench runs on the RTL and on a gate-level netlist. The netlist is the
synthesized one unless ``XCHECK_NETLIST`` names another. All flops start
unknown, and the testbench fails if the control outputs are already known
before the first clock edge, because such a run proves nothing.

Both resets are asserted from time 0 for their minimum length, ``rst_n`` for 4
``clk`` edges and ``ring_rst_n`` for 4 ``ring_clk`` edges, with ``ring_clk``
(4 ns) lagging ``clk`` by 1.3 ns. The other inputs are defined from time 0.
``phy_tx_ready`` and ``tl_rx_ready`` are held low through the reset and 32
cycles after it, so that a ready input cannot flush an unknown valid flop.

Outputs are sampled in the middle of each cycle:

* in each cycle after an edge that sampled ``rst_n`` low, ``tl_tx_ready``,
  ``phy_rx_ready``, ``phy_tx_valid`` and ``tl_rx_valid`` must be 0, and
  ``ring_out_valid`` must be 0 during the ring reset (interface, Resets);
* after the resets, ``tl_tx_ready``, ``phy_tx_valid``, ``phy_tx_last``,
  ``phy_sb_retrain_req``, ``phy_sb_link_down``, ``phy_rx_ready``,
  ``tl_rx_valid``, ``tl_rx_last`` and ``ring_out_valid`` must be known in every
  cycle;
* the data of an offered beat must be known (``phy_tx_data``, ``tl_rx_data``,
  ``tl_rx_type`` on beat 1, and ``ring_out_data``).

Each target runs twice for 400 cycles. The idle run keeps all interfaces
quiet. The traffic run sends six flits from the TL, seven flits from the
partner (in order, an ACK, a bad flit, a NAK, a NOP and a duplicate) and five
ring frames, with random readies. It fails if ``phy_tx``, ``tl_rx`` or the
ring saw no transfer.

Scan shift check
----------------

The layout's stitching writes the chain order file. Each chain has a header
line and then its flops from ``scan_in`` to ``scan_out``, one indented name a
line, as the layout database spells it (brackets escaped with a backslash)::

   chain 0 clock clk length 394 from scan_in[0] to scan_out[0]
     u_egress.g_merge\[0\].u_merge.q\[0\]$_DFF_P_
     ...

``tests/scan/scan_bench.py`` reads this file and the netlist. It stops with a
message unless there are 40 chains in order, chains 0 to 37 on
``clk`` and 38 and 39 on ``ring_clk`` (interface, Scan), each chain holds its
stated length of at most 450 flops, each listed name is an ``SDFH`` instance
listed once, and each flop of the netlist is a scan flop on a chain. It then
writes the testbench ``build/checks/scan/scan_tb.sv``.

In the testbench ``scan_en`` is 1, both clocks run at 10 ns, and all other
inputs are 0. ``ring_clk`` lags ``clk`` by a quarter period, so a chain that
strays into flops of the other clock shows a wrong length. Each chain shifts
its own random pattern for 64 cycles more than the longest chain of its clock.
From cycle L on, ``scan_out`` of a chain of length L must show the bit shifted
in L cycles earlier, inverted when L is odd, because each ``SDFH`` stage
inverts. This finds a wrong length, a broken or stuck stage and a second driver.
A swap of two stages keeps the length, so in the last 32 cycles the ``QN`` of
each flop is also compared with the value due at its listed place.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - target
     - bad input
     - finding
   * - ``xcheck-case-valid-without-reset``
     - ``tests/cases/xcheck_valid_without_reset.patch``: the egress's
       ``main_valid`` flop, behind ``phy_tx_valid``, loses its reset
     - ``phy_tx_valid is x`` from the first cycle after reset, in both runs
   * - ``scan-check-case-cut``
     - chain 20 tied low before stage 200 (``tests/cases/scan_mutant.py``)
     - ``scan_out[20]`` differs from the pattern
   * - ``scan-check-case-swap``
     - stages 100 and 101 of chain 5 swapped
     - the two flops hold the wrong values; ``scan_out`` still passes

The scan cases change a copy of the netlist given as ``NETLIST``, so they need
a stitched netlist and its chain file, as ``scan-check`` does.

What the checks do not cover
----------------------------

The reset check tries one reset sequence, both resets together from power-up at
their minimum length. A reset of one domain alone, or in the middle of traffic,
is left to the testbench. It judges only the ports. An internal flop that stays
unknown without reaching a port in these 400 cycles is not found, and the RTL
run can hide an unknown behind an ``if`` that takes a branch on it, which the
netlist run does not. Both runs are free of timing.

The scan check covers shifting only. Capture with ``scan_en`` low, the timing
and hold of the shift paths, the buffer tree of ``scan_en`` and test coverage
are not checked. It trusts the chain file's clock names for the grouping and
judges the clock domain only through the quarter-period lag.

Clock tree and cell mix check
-----------------------------

``make check-clocks`` reads the routed block with the kit's LEFs and times it
in OpenROAD at the slow (SS), typical (TT) and fast (FF) corners, each with
its own Liberty views of every threshold voltage. The SRAM has a typical view
only, which every corner reads. Each mode (``func``, ``shift``) has a session
of its own with its SDC, and both run side by side. The parasitics are the
sign-off extraction when ``CLOCKS_SPEF_DIR`` names its folder (one
``CORNER.spef`` a corner), and are otherwise estimated from the placement with
the platform's wire RC. The estimate is pessimistic for long clock wires, so
figures for sign-off come from a run on the extraction, on the DEF that was
extracted. The report goes to ``build/checks/clocks/report.txt`` and every
figure is printed as a ``FIGURE`` line.

A clock arrival is taken midway between the early and the late arrival, so
the OCV derates of the SDC cancel. Flops are the edge-triggered registers of
each clock. SRAMs and clock gates are not counted among them. Port registers
are the flops at the end of a constrained path from a data input or at the
start of one to an output, so the case analysis on ``scan_en`` keeps its
fan-out out of the set.

.. list-table::
   :header-rows: 1

   * - item
     - measured
     - fails when
   * - insertion delay and skew
     - min, mean and max arrival at the flops of ``clk`` and ``ring_clk``,
       and max less min, at every corner and mode
     - a flop has no arrival (reported only otherwise)
   * - port registers
     - largest distance of a port register's arrival from the mean of all
       flops of its clock, in ps and in percent of the period
     - it exceeds both 5% of the period and 30 ps, the sign-off window for
       ASAP7
   * - SRAM clock lead
     - at FF, the mean arrival of the flops that launch into each SRAM's
       ``addr_in``, ``we_in``, ``ce_in`` and ``wd_in`` less the arrival at
       its ``clk``
     - the lead is under 40 ps, or fewer than eight SRAMs are measured
   * - SLVT share
     - SLVT cells (``_SL``) over all standard cells of the netlist; fillers,
       decaps and tap cells are left out
     - above 25%, or the netlist has a cell of no kit library
   * - netlist and layout
     - standard cells in the netlist and in the DEF
     - the counts differ

A missing DEF, netlist, SDC or extraction, a flop or SRAM without an arrival,
a mode session that stops before its last step, and an extraction that leaves
a net without parasitics all fail the check. ``make test-check-clocks`` runs
the check on two bad inputs and passes only when both fail with their
finding. ``tests/cases/clocks_sram_late.py`` moves the clock pin of SRAM 0
onto the leaf clock net with the most flops, and the SRAM lead of SRAM 0 must
fail. ``tests/cases/clocks_slvt.sed`` turns every RVT cell of the netlist into
its SLVT twin, and the SLVT share must fail. The cases run on estimated
parasitics, because the changed DEF no longer matches the extraction.

The check does not measure the utilization, which ``flow/check_floorplan.tcl``
reports. It does not check clock slew, setup or hold slack, pulse width or the
SRAM's hold at its pins, all of which the sign-off times. The skew it reports
is the spread of arrivals over the whole clock, not the skew between launching
and capturing flops of a path, and it gives no credit for common clock path
pessimism. Flops clocked on the falling edge, latches and clock gates are
left out of every figure. The SLVT share counts cells and not area.

In ``shift`` the timer gives the flops behind the ICG cells only the falling
edge of their clock once ``scan_en`` is held at 1, so they have no rising
arrival (40,320 arrivals over the three corners on the routed block of run
r26). The shift session therefore frees ``scan_en`` while it reads the
arrivals, since the delay through a clock gate does not depend on its SE pin,
and holds it at 1 again before it looks for port registers and SRAM launching
flops.

The final stage of the flow removes nets that drive nothing (three full-adder
carry outputs in run r27 whose loads repair had taken away). They get no wire
and so no parasitics, and the check would otherwise count them as nets without
an extraction.

Pin file and timing model checks
--------------------------------

``make check-pins`` (``flow/check_pins.py``) reads the revision's LEF abstract and its pin file, and
for the final revision also the base's pin file, and fails on any pin that is missing, added, on
another edge or layer, or has a box that differs by more than 0.5 nm. ``make test-check-pins`` moves
one pin in the pin file, puts one LEF pin on another layer and removes one LEF pin
(``tests/cases/pins_*.sed``, ``lef_pin_*.sed``), and expects each to fail.

``make check-models`` (``flow/check_models.tcl``) compares each revision's six Liberty models (modes
``func`` and ``shift`` at SS, TT and FF) with the block's own timing on sign-off's extraction. It
compares every data port, that is every input and output except ``clk`` and ``ring_clk``, with the
scan ports in both modes (4,233 ports in run r37). At an input it takes the setup and hold
constraints, at an output the late and early clock-to-output delays, each for a rising and a falling
edge at the port, so a set has about 16,900 figures. The model's delays are multiplied by the mode's
cell derate before they are compared.

One session per mode and corner times the block as sign-off does, with the neighbour's driving cell
on the inputs and the mode's SDC, but without the clock uncertainty, which the model leaves to the
top. It finds the worst path of every port in one search per figure and edge. That search keeps only
the worst path of each endpoint, so an input whose registers are also reached from another port can
lose its own worst path there. Such an input shows a slack at its pin that differs from the best path
found, and it is timed again on its own (24 to 26 inputs for setup and 5 to 7 for hold at one edge
on r37's data). On the r37 base at SS the figures of 265 inputs, 258 of them drawn at random, came
out the same within 0.002 ps as with one search per port, which is how the check worked before.
Sessions on r37's data took 71 to 109 s (the shift sets are the slower ones), and a revision's six
sets took 5 to 6 minutes with two sessions of two threads side by side.

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - the model is more than 5 ps optimistic or more than 28 ps pessimistic
     - fails
   * - the model has an arc where the block times no path (``no block path``)
     - fails
   * - the block times a path where the model has no arc (``no model arc``)
     - fails
   * - the port's worst block path is bounded by ``set_max_delay`` or ``set_min_delay``
     - fails, because the path gives no figure
   * - a model pin is no port of the block, or a port has no model pin
     - fails
   * - a session stops, writes no records or compares no figure
     - fails
   * - neither side has an arc or a path (``scan_en`` in both modes)
     - counted, not compared

There is no explanation pass. A figure outside the bounds fails whatever its cause, be it the pin's
wire, a bounded crossing or the SRAM's typical-only view. The earlier check sampled 31 ports (39 in
shift) and timed each input a second time with a ramp of the same slew at the pin and no driver, as
the model is written. Where that second figure agreed with the model, it passed the difference as
explained by the pin's wire, which sign-off times under the neighbour's driver. On a long pin wire
the two differ by tens of picoseconds, so that explanation hid optimistic hold figures.

The report (``report.txt`` in the check's folder) gives, for each set, the block's worst hold slack at
its ports with the clock uncertainty, every failing figure, the 20 most optimistic and the 20 most
pessimistic figures, and a line with the verdict, the counts and the worst optimism and pessimism
with their ports. Every figure of a set is in the session's ``.records`` file.

Release 1.0 (run r37) fails the check in every set of both revisions. The earlier check passed the
same models. Every failure is at an input, where the model is optimistic for hold or pessimistic for
setup, and every output is within the bounds. The table holds the functional sets.

.. list-table::
   :header-rows: 1

   * - revision, corner
     - figures compared
     - outside the bounds
     - worst optimism
     - worst pessimism
   * - base, SS
     - 16,928
     - 2,910
     - 55.44 ps (``phy_rx_data[33]`` hold, rising)
     - 62.16 ps (``phy_rx_data[33]`` setup, rising)
   * - base, TT
     - 16,928
     - 2,819
     - 48.58 ps (``phy_rx_data[33]`` hold, falling)
     - 54.63 ps (``phy_rx_data[33]`` setup, falling)
   * - base, FF
     - 16,928
     - 2,679
     - 43.67 ps (``phy_rx_data[33]`` hold, falling)
     - 49.14 ps (``phy_rx_data[33]`` setup, falling)
   * - final, SS
     - 16,928
     - 3,482
     - 57.48 ps (``tl_tx_data[999]`` hold, rising)
     - 65.31 ps (``tl_tx_data[999]`` setup, rising)
   * - final, TT
     - 16,928
     - 3,371
     - 47.89 ps (``tl_tx_data[999]`` hold, rising)
     - 54.42 ps (``tl_tx_data[999]`` setup, rising)
   * - final, FF
     - 16,928
     - 3,235
     - 44.40 ps (``scan_in[7]`` hold, falling)
     - 49.51 ps (``scan_in[7]`` setup, falling)

Each shift set gives the same counts and extremes as the functional set at its corner (on the base,
every figure within 0.01 ps). At SS, 1,288 ports fail on the base (834 of ``phy_rx_data``, 453 of
``tl_tx_data`` and ``phy_rx_valid``) and 1,509 on the final (970 of ``phy_rx_data``, 522 of
``tl_tx_data`` and 17 scan inputs). The final's ``phy_rx_data[0]``, which the earlier check passed as
explained by the pin's wire, is 51.04 ps optimistic for hold at the rising edge (model 112.36 ps,
block 163.39 ps).

Release 1.1 (run r42) fails it too, on every set of both revisions: at SS 3,570 figures in the base
(worst optimism 60.22 ps, ``tl_tx_data[542]`` hold) and 3,743 in the final (56.31 ps,
``tl_tx_data[688]``), again all at inputs. Its hold repair no longer pads the input paths, so fewer
hold buffers stand between the pins and their registers and the pin nets are longer (run record,
sections r41 and r42).

Release 1.2 (run r47), whose inputs each drive a buffer beside the pin over a short net, passes it
on every set of both revisions: worst optimism 4.23 ps at SS in the base (``phy_rx_data[156]`` hold)
and 2.77 ps in the final (``tl_tx_data[710]`` hold). Its first build (run r45) failed it on every set
of the base at two inputs under SRAM pair 3, ``phy_rx_data[237]`` and ``phy_rx_data[241]``, 4
figures a set (worst optimism 12.84 ps at SS), whose pin nets the router had left 71 and 72 um long;
the ECO now routes such nets again in the strip below the SRAMs (run record, sections r43 to r47).

In shift mode the constraints hold ``scan_en`` at 1 by case analysis on the port. OpenSTA then
disables the clock gates' unconditional clock arc, because the conditional arc that SE = 1 selects
has only a falling edge in the gate's Liberty, and every register behind a gate loses its clock:
the datapath ports and the ends of two chains had no path at all, and the final revision's
``ring_rst_n`` was compared with a block that missed its path to the ring node's shadow registers,
which sign-off times (run r35). In shift mode the check therefore holds ``scan_en`` at the leaves
of its buffer tree, each at the value the tree gives it, except the gates' SE pins, which are left
open as the gates are in shift; the port's own case analysis is left out, ``scan_en`` starts no path,
and all of this is set before the SDC is read, so that its mean-arrival reference registers are
chosen with every register clocked. Its hold slack at the ports then equals sign-off's (5.8 ps at FF
on the r35 base, in both modes).

``make test-check-models`` gives the check three bad inputs in one run of two sessions, SS functional
and SS shift, and expects each to fail on its own port. Each of these ports is within the bounds on
the r37 base. On run r42's models none of the three expected failures appears without the bad input
(``tl_tx_data[0]`` fails there for hold with figures on both sides, not for a missing arc), and each
appears with it, in both revisions.

.. list-table::
   :header-rows: 1

   * - bad input
     - change
     - expected failure
   * - ``tests/cases/model_arc_scaled.py``
     - late clock-to-output arc of ``phy_tx_data[0]`` scaled by 0.9 in the functional model
     - ``phy_tx_data[0]`` late output delay
   * - ``tests/cases/model_arc_dropped.py``
     - arcs of ``tl_tx_data[0]``, a port whose registers sit behind a clock gate, removed from the
       shift model
     - ``tl_tx_data[0]`` setup and hold, ``no model arc``
   * - ``tests/cases/model_pin_wire.py``
     - net of ``phy_rx_data[31]`` in the SS extraction, which both sessions read, given 40 fF more
       ground capacitance and 6 kohm more resistance
     - ``phy_rx_data[31]`` setup

On the r37 base the scaled arc made the model 46.9 ps optimistic at the rising edge, and the long
wire made it 9.3 and 19.7 ps optimistic for setup at ``phy_rx_data[31]`` (0.2 ps before). The long
wire is a port that the earlier check did not sample. Note that it does not reproduce the difference
between a driver and a ramp on a long wire, because the model was written without that wire and so
is slower than the block. The wire turns the setup figures optimistic and the hold figures
pessimistic (by 8 and 17 ps), and the earlier check's ramp session would have failed it too. Raising
the block's hold requirement above the model's, as the release's long wires do, needs a model
written with the same wire. The release's own models show that case above.

The check does not judge the models' power or area, or the model's ``min_clock_tree_path`` and
``max_clock_tree_path`` against the clock check's insertion figures.

Hold buffer measurement
-----------------------

``make measure-hold`` (``flow/measure_hold.tcl``) reports where a routed revision spends its hold
buffers and why: the clock arrivals at both ends of every shift link that carries one, the clock
arrival of every port register against the mean, and the wire from every input pin to its first
cell. It times the views' netlist with sign-off's extraction at FF and SS in functional mode, takes
locations from the views' DEF and the chain order from ``4_cts_scan_chains.txt``, and writes
``report.txt`` with one file of rows per item beside it in ``build/checks/measure_hold``. Its mean
arrival must equal the sign-off constraints' ``mean_clock_arrival`` within 0.01 ps. It is a
measurement with no bound, so it passes nothing, but it fails with a ``FAIL`` line on a missing file, a
DEF that does not match the netlist, an unplaced instance, a chain link that the netlist does not
have, an arrival it cannot read or an input net missing from the extraction; with the SPEF net of
``phy_rx_data[0]`` deleted it stopped with ``FAIL the net of input phy_rx_data[0] is missing``. Run
r38 in the run records holds its report on release 1.0, and run r42 its figures on release 1.1.
