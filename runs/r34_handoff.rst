r34 to r37: hand-off views and release 1.0
==========================================

r34: timing models against the block
------------------------------------

``make check-models`` on the r33 views of both revisions (models written from the flow's own
extraction) failed in all six mode and corner sets of each revision: 30, 20, 10, 28, 22 and 10
figures outside the bounds in the base (func SS, TT, FF, shift SS, TT, FF), 28, 19, 12, 27, 20 and
12 in the final. ``make check-pins`` passed on both (4,235 pins equal, LEF against pin file and
final against base).

Three causes were found, each by a run on the r33 base:

* Extraction. The models were written from the flow's SPEF, the check timed the block on
  sign-off's. Writing the func models again from sign-off's SPEF of each corner brought every output
  figure within the bounds; 10, 8 and 7 figures stayed outside at SS, TT and FF.
* ``tl_rx_type[1]``. Its late clock-to-output arc read 907.8 ps at SS against the block's 532.4 ps
  (+375.5 ps), and the model marked the pin ``same_signal`` with ``tl_rx_data[865]``: the two output
  ports shared a register, and ``tl_rx_type[1]``'s buffer hung on the other port's net. Two more
  outputs (``phy_rx_ready``, ``phy_sb_link_down``) kept inner loads on the port net behind the
  buffer that the flow had put on them, since the flow's port buffer went in on the driver's side.
* Input hold. At inputs with a long wire from the pin to the first cell the model's hold constraint
  was below the block's: ``phy_rx_data[0]`` by 13.8 ps at SS, ``phy_rx_data[1023]`` by 10.3,
  ``phy_rx_valid`` by 6.2, ``tl_tx_data[0]`` by 5.5. A probe timed ``phy_rx_data[0]`` once with the
  neighbour's BUFx2 (port to register 50.9 ps, no wire delay shown) and once with a ramp of the same
  103.8 ps slew at the pin and no driver, as the model is written (65.5 ps). The check now runs that
  second pass for every input: on a ramp the models agreed with the block within 1.3 ps at each of
  the inputs that were outside the bounds, so there the difference is how the pin's wire is timed,
  not the model.

Changes: the views are written from sign-off's extraction (``make signoff`` hands its own run's
over; ``make views`` alone runs ``signoff run --only parasitics``); every output that is driven by
logic or whose net feeds inner cells gets a buffer that drives the port alone; the check lists a
hold difference as the pin's wire only when the ramp pass agrees, and reports the block's hold slack
at its ports. The check's tables now go to a report file of their own: printed into the make log,
long tables had come out with repeated and overwritten fragments, though the verdict was right.

The first layout with the new port rule (outputs with inner loads only) lost ``phy_tx_valid``'s
buffer, which the old rule had given it because a NOR2 drives it, and sign-off's electrical check
failed on it (``port_buffers``); every other check of that base run passed, and its models passed
``make check-models`` in all six sets (``tl_rx_type[1]`` late arc within 0.8 ps). The rule then
took logic-driven outputs too: 24 port buffers in the base, 5 on outputs (r33: 22 and 3).

With it the final revision's ECO ended its three rounds with one pin over its slew limit
(``rebuffer6918/A``, 349.9 ps at SS against 320), without failing, and sign-off's electrical check
failed on it. The ECO now runs rounds until nothing is left, up to six, and fails the stage
otherwise. The final revision took five: round 4 cleared the slew and cost setup (-55.9 ps), and
round 5 restored +14.9 ps. ``signoff run --only`` on that layout passed electrical, slack and frozen;
the base's passed electrical, slack, clocks and corners.

r35: release run
----------------

``make release SIGNOFF_FLAGS=--record`` on a clean clone of ``d25c81a`` built both revisions from the
RTL, signed each off with its own checks and views, and then ran ``signoff run --release`` on both
configurations into ``build/release``. It took 12,228 s (3 h 24 min, with a CI test run beside it)
and failed, because one own check failed.
The lines of its log that carry a verdict, in order::

    SIGNOFF PASS culantro_rpl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS models: 6 mode and corner sets, 0 failed
    SIGNOFF PASS culantro_rpl_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    FROZEN PASS: 8 macros at the same place and orientation, 56710 supply shapes on 2 nets equal
    FAIL models: 6 mode and corner sets, 3 failed
    make[3]: *** [flow/layout.mk:284: check-models] Error 1
    make[1]: *** [Makefile:103: signoff] Error 1
    SIGNOFF PASS culantro_rpl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS culantro_rpl_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make: *** [Makefile:111: release] Error 1

The last two sign-off lines are the release runs (``--release``; in their report.json the verdict is
PASS, release is true and nothing was left out). ``make`` exited 2.

=====================  ==============  ==============
figure                 base            final
=====================  ==============  ==============
setup at SS            +26.1 ps        +23.1 ps
hold at FF             +5.8 ps         +6.3 ps
shift setup at SS      +644 ps         +605 ps
placed cells           44,586          44,654
utilization            44.02%          44.30%
IR drop                1.68%           1.68%
SRAM lead at FF        49.2 ps         55.8 ps
port register spread   22.2 ps         18.6 ps
ECO rounds             3               5
mutants                30/30, 19/20    30/30, 19/20
own checks             all pass        all but models
=====================  ==============  ==============

Every other own check passed on both: reset X-check, scan shift through 40 chains, floorplan,
clocks, ``check-pins`` (4,235 pins equal; the final's pin file equal to the base's) and its three
bad inputs, and ``test-check-models``. The final revision's shift models give ``ring_rst_n`` the
functional setup requirement (674.4 ps at SS) where the block in shift mode reads 599.7 ps, 75 ps
pessimistic against the check's 28 ps bound; a probe of the block showed the functional worst path
ending at the ring node's snapshot shadow register and the shift one at ``ring_timer_limit``, so the
model appears to keep a path that ``scan_en``'s case analysis removes in the block (not traced
inside the model writer). The final revision's ``phy_rx_data[0]``
pin drives 29 fF of wire to its hold buffer, and its hold figure under the neighbour's driver is
51.0 ps above the model's at SS (ramp pass within 0.4 ps), against 14.0 ps in the base.

The model tables in the integration notes come from ``make check-models`` run again on the r35 views
with the script of ``af4ee38``, which writes its tables to a file of their own; the verdicts equal
the r35 run's.

r36 and r37: the model check's shift reference
----------------------------------------------

A probe of the r35 final revision in OpenSTA (routed netlist, sign-off's SS extraction, the shift
model's constraints) found the cause of the ``ring_rst_n`` failure in the check, not in the model.
With ``scan_en`` held at 1 on the port, the clock gate ahead of the ring node's shadow registers
(``u_ring_node.u_shadow_gate.u_icg``, ICGx8DC) had its unconditional CLK to GCLK arc "disabled by
constant": the conditional arc that SE = 1 selects has only a falling edge in the cell's Liberty.
The shadow registers then had no clock, and ``report_checks -from ring_rst_n`` ended at
``ring_timer_limit[11]`` (599.7 ps), while sign-off's shift SS timing of the same layout has the path
from ``ring_rst_n`` to ``shadow[1][7]/D`` (slack 5.125 ns), which is the model's 674.4 ps. The same
cause left eleven ports of every shift set of both revisions with no block path (the datapath ports,
``scan_in[0]``, ``scan_out[0]`` and ``scan_out[37]``), and the check passed them as "no arc, no
path" without reading the models, which have those arcs.

The check now holds ``scan_en`` at the leaves of its buffer tree other than the 106 gates' SE pins,
before the SDC is read, and fails where only the model or only the block has a figure
(commits ``79a681f``, ``b74853f``; Own checks, section Pin file and timing model checks). A second
bad input, the shift SS model without ``tl_tx_data[0]``'s arcs, fails as "no model arc"; the old
check passed it. On the r35 views both revisions then passed all six sets, with 156 figures a shift
set instead of 112, and the block's hold slack at the ports in shift mode equal to the functional
mode's and to sign-off's (5.8 ps at FF in the base; with the constant moved after the SDC was read,
its mean-arrival references were chosen among the ungated registers and the figure read 4.3 ps).

Run r36, ``make release`` on a clean clone of ``79a681f``, was stopped seven minutes in, in the
base's sign-off, when that last difference was found; it has no results.

r37: release run
----------------

``make release SIGNOFF_FLAGS=--record`` on a clean clone of ``b74853f`` built both revisions from the
RTL, signed each off with its own checks and views, and then ran ``signoff run --release`` on both
configurations into ``build/release``. It took 9,849 s (2 h 44 min, with a CI test run beside it for its first quarter hour) and
``make`` exited 0. The lines of its log that
carry a verdict, in order::

    SIGNOFF PASS culantro_rpl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS models: 6 mode and corner sets, 0 failed
    SIGNOFF PASS culantro_rpl_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    FROZEN PASS: 8 macros at the same place and orientation, 56710 supply shapes on 2 nets equal
    PASS models: 6 mode and corner sets, 0 failed
    SIGNOFF PASS culantro_rpl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS culantro_rpl_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

The last two sign-off lines are the release runs (``--release``; in their report.json the verdict is
PASS, release is true and nothing was left out). ``--record`` rewrote ``runs/signoff.csv`` with
the same content.

Its layouts, sign-off figures, clock reports and Liberty models equal r35's (the sign-off figures
differ only in the RTL simulation's run time, the GDS only in its date), so the figure table of
section r35 stands for r37: setup +26.1 and +23.1 ps at SS, hold +5.8 and +6.3 ps at FF, 44,586 and
44,654 placed cells, IR drop 1.68% in both (base and final). Every own check passed on both
revisions: reset X-check, scan shift through 40 chains, floorplan, clocks, for the final the frozen
macros and grid, ``check-pins`` and its three bad inputs, ``check-models`` (all six sets of each
revision) and its two bad inputs.

