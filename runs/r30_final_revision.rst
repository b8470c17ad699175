r30 to r33: the final revision in the frozen outline
====================================================

The final revision (selective replay, ``eco/final/rtl.patch``) was synthesized
and laid out in ``build/final`` by the same scripts as the base revision, with
its pins taken from the base's pin file. Synthesis gave 32,834 cells and
15,212 flops (base 32,783 and 15,143) and the same estimate as the base (the
clock missed by 64 ps before layout, which every base run also showed).

r30: first layout
-----------------

The floorplan, the macros and the grid came out equal to the base's
(``make check-frozen``: 8 macros, 56,710 supply shapes), and the pin file
matched byte for byte. Timing did not close:

=====================  ==========  ============  ===============
stage                  setup (ps)  TNS (ps)      note
=====================  ==========  ============  ===============
clock tree             +4.2        0             base r29: -7.8
global route           -56.1       -383.3        base r29: -1.6
ECO, three rounds      -11.0                     -66.7, +10.1, -2.0, -11.0
final report           -21.2       -36.2
=====================  ==========  ============  ===============

The failing ends were port paths: ``tl_tx_data[914]`` at x = 70 um to its
ingress register in slice 7 at x = 229 um, and ``phy_tx_data[840]`` from its
transmit register in street 4 to its pin in street 3, each behind a chain of
small buffers. The base has the same structure and closed with 19 ps to
spare. The repair log of the global-route stage named the reason it stopped:
its worst path ran from ``scan_en`` to a ring flop's SE pin (-94.8 ps), with
2,578 ends left behind it. The flow repaired setup with ``scan_en`` free, so
its paths to every scan and clock-gate test pin were timed at 941 ps, which no
mode asks for (``scan_en`` is 0 in ``func`` and 1 in ``shift``), and the
repair, which works from the worst end, gave up on them. In the ECO a second
problem showed: from round 2 the repair found no setup violation while the
extraction read -2.0 ps, so rounds 2 and 3 only added hold buffers.

r30a, a larger ECO setup margin (30 ps, five rounds), was tried on the r30
database and not adopted: round 1 ended at -4.8 ps, and the router left 297
shorts in round 2 beside the PHY receive pins, so the extraction refused the
layout.

r31: setup repair in functional mode
------------------------------------

After the tree and at global route, setup is now repaired with ``scan_en`` at
0 and hold with it free, so that the shift links still get their hold
buffers. From the r30 placement:

=============  ======================  ======================
stage          final (ps)              base, same flow (ps)
=============  ======================  ======================
clock tree     +42.8
global route   -108.4, TNS -121.6      -59.7, TNS -1,144.6
ECO            -121.6, -32.7, +12.2    -82.1, +9.2, +11.0
final report   +12.2                   +11.0
=============  ======================  ======================

Global route is worse at its worst end but its TNS is a third of r30's, and the
ECO converged on both revisions. A sign-off run on the r31 final revision
(``--out build/signoff/try_final``) passed every check it reached but one::

    FAIL  electrical   11 of 13 items passed, 152 s
            fail slew/func/SS: 47 pins over; worst u_egress.g_skid[3].u_main.q[12]$_DFF_P_/SE 0.3781 ns (at most 0.32)

r32: scan_en slews in the ECO
-----------------------------

The ECO counted limits and ran its design repair in functional mode, where the
constant ``scan_en`` net carries no slew, so the tree that the earlier setup
repair used to upsize was left too weak. Limits and hold are now measured and
repaired with ``scan_en`` free. The final revision's ECO then started from 242
pins over their limits and ended with none at +11.9 ps (hold +6.7 ps); the base
revision ended with none at +11.0 ps (hold +5.8 ps).

r33: both revisions from one clean checkout
-------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of ``a2de3aa`` built
the base and the final revision and exited 0 after 3,602 s::

    SIGNOFF PASS culantro_rpl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS culantro_rpl_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    FROZEN PASS: 8 macros at the same place and orientation, 56710 supply shapes on 2 nets equal

=====================  ==============  ==============
figure                 base            final
=====================  ==============  ==============
setup at SS            +22.3 ps        +25.4 ps
hold at FF             +5.6 ps         +6.3 ps
placed cells           44,561          44,497
utilization            44.02%          44.30%
IR drop                1.69%           1.68%
SRAM lead at FF        48.6 ps         55.9 ps
mutants                30/30, 19/20    30/30, 19/20
=====================  ==============  ==============

The placed cells fell from r29's 48,239 because the setup repair no longer
works on ``scan_en`` paths: the final layout has 4,335 repair buffers against
r29's 8,798 (``make cell-breakdown``) and 6,642 hold buffers. Not run: the
release runs (``signoff run --release``) and the model check on these views.
