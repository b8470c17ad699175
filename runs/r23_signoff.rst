r23 sign-off: the first whole run
=================================

The whole sign-off command ran once on the r23 layout (``signoff run signoff/culantro_rpl.toml -j 8``,
29 minutes). The r23 netlist is the one that sign-off's rtl check proves equal to the RTL of the
commit that records this run, so the run judges the current design. Every check passed but two::

    FAIL  ir           0 of 2 items passed, 989 s
            fail drop/VDD: 13.331 % (at most 3), 93.3 mV at u_replay_buffer.g_macro[3].u_sram.u_macro (103.616, 48.624)
            fail drop/VSS: 16.735 % (at most 3), 117 mV at u_replay_buffer.g_macro[3].u_sram.u_macro (103.616, 48.624)
            note: static, with ideal supplies: VDD over its 14 pin shapes on M9; VSS over its 15 pin shapes on M9
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for culantro_rpl: run once with --record, and commit it
    SIGNOFF FAIL culantro_rpl (not signed off): 27 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

The record check failed only because this was the first run. The figures were then recorded
with ``--record`` by a run of the checks that give them.

==========================  ===========================
figure                      r23
==========================  ===========================
setup slack, func SS        +16.3 ps
hold slack, func FF         +6.9 ps
setup slack, shift SS       +687 ps
clock latency, skew         274 ps, 49 ps
port skew, clock slew (TT)  26.5 ps, 30.9 ps
placed cells                44,762
power (workload)            93.3 mW, of it 57.1 mW SRAMs
IR drop                     16.7% (VSS), 13.3% (VDD)
router violations, DRC      0, 0 (42,087 stock markers)
gate-level simulation       24 of 24 runs
mutants                     28 of 30, 19 of 20
==========================  ===========================

The drop sits at SRAM 3, in the middle of the macro row. The sign-off takes each SRAM at 4 mW
and feeds the rails only over the M9 supply pins, so the current of the macros must pass down
through the M8 and M7 straps and the M6 and M5 straps over the macros to the macros' M4 bars.
The grid over the SRAMs was thinned to keep M6 free for routing, and that is where the drop
collects. The fix is a denser M5 and M6 grid over the SRAMs, more M7 and M8 straps, or supply
pins spread along the whole die. All of them change the power grid, which is frozen once the
base revision is handed over, so it has to be done before that; it was not done in this round.
