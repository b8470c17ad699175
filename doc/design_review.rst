Culantro-RPL design review
==========================

The plan was reviewed before design work by reviewers who had no part in it and
saw only the requirements and the plan. A second reading of the plan against
the requirements followed, with the cases S1 to S5. Each row gives the failing
case, its severity, the fix now in the specification or the reason for none,
and the test or run that covers it. Test names are the testbench's runs
(``+test=NAME``) described in the testbench notes, or the protocol models of
the protocol-model document.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - Numbering 0 to 1023 with the SRAM addressed by number mod 128: our
       receiver NAKs the partner's first wrapped flit for ever, and flit 1
       overwrites flit 897 in a full window.
     - high
     - Numbers 1 to 1023, distances mod 1023, a separate 7-bit slot index.
     - Bench ``wrap``; models ``fault_slot_by_number``, ``fault_number_zero``.
   * - O2
     - NAK while a new flit is half accepted: the ingress waits for a replay,
       the egress waits for beat 1, and the replay never starts.
     - high
     - A flit enters the egress only with both beats accepted; ready drops for
       a replay only at a flit boundary.
     - Bench ``latency`` (TL pause at 13 offsets from a NAK) and ``nak``; model ``fault_half_flit_launch``.
   * - O3
     - NAK to replay over 8 cycles with an SRAM write and a NOP in the way, and
       a flit written after the NAK never replayed.
     - high
     - No new flit once the replay flag is set, the committed beat 1 writes
       first, no NOP while a read is pending, replay to the live count, no
       extra egress stage. Worst case 6 (7 during a replay).
     - Bench ``nak`` (worst ``nak_replay_cycles``); models ``pipeline_replay``, ``fault_fixed_range``, ``fault_nop_in_replay``, ``fault_stamp_in_replay``.
   * - O4
     - An ACK NOP started one cycle before a TL beat pushed TL to PHY latency
       to 5, 6 with the planned transport stage.
     - medium
     - No transport stage. A complete flit that can start blocks an owed NOP
       (see S2), so the worst case is 5.
     - Bench ``latency`` (worst ``tx_latency_cycles``); models ``pipeline_latency``, ``fault_latency_4``.
   * - O5
     - A repeated ACK was counted as an error after its first copy.
     - low
     - An ACK of A is a plain repeat.
     - Bench ``wrap`` (one-sided traffic, ``ACK_ERRORS`` stays 0); model ``fault_repeat_ack``.

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - An ACK or NAK during a replay moved the read pointer after beat 0 and
       split a flit.
     - high
     - Read-pointer jumps only at a flit boundary.
     - Bench ``nak`` (ACK and NAK at every beat of a replay, framing checker in every run); model ``fault_jump_mid_flit``.
   * - L2
     - The timer restarted only on retirement, so retraining came within about
       30 ns, and link-down inside the first retrain.
     - high
     - The timer restarts on expiry and at a replay's last beat, and holds
       with both counts during retraining; one replay after link-up.
     - Bench ``timer``.
   * - L3
     - After a core reset following an even number of ring writes, the core
       used default limits while the ring showed programmed ones.
     - medium
     - The core loads the limits once after ``rst_n``; the ring sends them once
       after ``ring_rst_n``.
     - Bench ``limits`` (expiry time after each reset, after one, two and three writes).
   * - L4
     - A registered ready stayed high in the first reset cycle, and a TL that
       continued a cut flit put every later flit out of phase.
     - medium
     - Ready is gated by the registered reset; after a reset a first beat with
       last high is discarded (see S1).
     - Bench ``reset_core`` and ``reset_ring`` (reset at every beat phase, transfer in the first cycle after); ``make xcheck``.
   * - L5
     - TL receive backpressure stopped ACK processing and escalated to
       retraining on a healthy link.
     - medium
     - ``phy_rx_ready`` is high out of reset; a flit that cannot be taken is a
       gap with a NAK owed, and its DLP is used.
     - Bench ``rx_backpressure``.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The outline was sized from a placed cell count, giving 332 by 95 um in
       place of about 309 by 88.
     - high
     - Outline from the synthesized base netlist at 44% and 3.5:1.
     - Run r02 (outline from the synthesized netlist); the floorplan document, section on the outline.
   * - B2
     - With the receive logic in an east street, receive bits crossed a macro
       pair on M6 alone, at 86 to 97% of its tracks.
     - high
     - A wide street over the PHY receive pins, bits assigned to macros by
       position, pair positions from per-cut demand under about 70%.
     - ``make cut-demand`` (per-cut table, fails above 70%); runs r02 and r03 (forecast congestion).
   * - B3
     - With three streets the westmost macro faced the core edge; the strip
       under a macro cannot hold its port flops.
     - medium
     - Single macros at both core edges face inward, three pairs between;
       port flops of pins under macros counted in the streets.
     - ``make check-floorplan``; the placed picture of run r02.
   * - B4
     - Gated port registers arrived about 100 ps after ungated ones; ICGx1
       slew; SRAM clock advance too small for the macro's 50 ps hold at the
       fast corner.
     - medium
     - Balanced tree, gates at matched depth, ICGx2 per 128-bit slice, an own
       x6 buffer per SRAM clock pin with at least 40 ps lead at the fast
       corner.
     - Runs r04 to r06 (clock tree); sign-off's clocks and slack checks on the routed block;
       ``make check-clocks`` (SRAM lead 49.3 ps or more at FF, run r28).

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - After a core reset with the TL idle, the plan's rule discarded the
       TL's first whole flit (everything up to the first beat with last high),
       which was then lost for good. The receiver did the same.
     - high
     - After a reset, the first beat accepted is discarded only if its last is
       high. A first beat with last low is kept as beat 0.
     - Bench ``reset_core`` (with and without the tail of a cut flit after the reset).
   * - S2
     - A flit waiting in the ingress (beat 1 missing, or no free slot) blocked
       every NOP, so no ACK left; two such engines facing each other with full
       buffers stalled until a replay timer expired.
     - high
     - An ingress flit holds back an owed NOP only with both beats accepted, a
       free slot and no replay pending. Worst TL to PHY latency is 5.
     - Bench ``latency`` and ``wrap`` (an owed ACK leaves within 24 cycles in every run, also with the window full); models ``fault_nop_behind_full``, ``fault_nop_behind_beat``.
   * - S3
     - The end of a retrain request was undefined; a PHY whose link-up stays
       high through recovery left the engine frozen for good.
     - high
     - The PHY holds link-up low through a retraining; the request falls once
       link-up is seen low; the replay starts when it rises.
     - Bench ``timer`` (link-up held low for 6 to 8 timer periods, the PHY retraining on its own).
   * - S4
     - Link-down could cut a flit at ``tl_rx`` in half, or deliver a beat after
       link-down, by two readings of the plan.
     - medium
     - A flit already offered or partly accepted at ``tl_rx`` is completed;
       later flits are discarded.
     - Bench ``timer`` (link-down with a flit half taken at ``tl_rx``).
   * - S5
     - The fourth replay raised the retrain request in place of being sent,
       so only three replays went out; the count held through retraining made
       the next round one replay long.
     - medium
     - Four replays, the request at the next trigger; the replay count clears
       when the link returns.
     - Bench ``timer`` (four timer replays, then the request; one replay after the return).

Final revision
--------------

The final revision's plan (selective replay) was reviewed once more, by one
reviewer who saw only the requirements, the plan and the base revision's
interface and specification, across all three kinds of failure. F1 and F2 were
shown against the plan's first version. R1 to R4 came from the reading of its
fixed version, and the fixes are in the interface document, section "Final
revision: selective replay". Runs named ``selective`` and ``selective_replay``
are the final revision's testbench (``eco/final/tb.patch``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A partner that repeats selective NAK 105 in successive flits (A = 99,
       U = 20): the second copy arrived before the resend of 105 had left,
       started a full replay of 15 flits as a "repeat", and further copies
       raised the retrain request within 11 cycles.
     - medium
     - A selective NAK of the remembered flit is ignored, and not counted,
       until a send of that flit has left ``phy_tx``; only a later copy falls
       back to a full replay, which keeps the flit remembered. The partner is
       assumed to send each NAK once.
     - Bench ``selective`` (the same flit named twice 3 to 19 cycles apart,
       and in 2, 3 and 6 successive flits: one resend, at most one full
       replay, no retrain request); models ``messages_repeat``, ``fault_repeat_before_left``.
   * - F2
     - A selective NAK of 203 during a timer replay that had reached 253
       (A = 200) restarted the replay, sent 203 to 253 twice, and a selective
       NAK of 201 raised the replay count.
     - medium
     - During a full replay a selective NAK retires A+1 to K-1 and counts
       nothing. If the replay has not read K it goes on, otherwise K is resent
       at the next flit boundary and the replay continues where it was.
     - Bench ``selective_replay`` (K before, at and 5 flits after the replay's
       position, at every beat phase, with the 8-cycle bound); bench ``nak``
       (a selective NAK at every beat of an 11-flit replay); models ``pipeline_selective``, ``fault_replay_restart``.
   * - R1
     - After link-down (retrain limit 1) a selective NAK in a partner NOP
       started a resend, a second payload flit after link-down; during
       retraining the same NAK started a resend, and a request pending at link
       return was sent besides the replay.
     - high
     - After link-down a selective NAK requests nothing and the list is empty;
       while retraining is requested or the link is down it only retires; link
       return and link-down clear the list and the remembered flit.
     - Bench ``selective`` (a selective NAK while the link is down and the one
       replay at its return; link-down raised 0 to 5 cycles behind a selective
       NAK, with and without a stall).
   * - R2
     - With the window full, an ACK of A+1 in the cycle its resend issued made
       room, and a waiting TL flit took the same slot and overwrote beat 1
       before the resend read it.
     - medium
     - New flits wait while a resend is pending or being read, through its
       beat-1 read; the SRAM port order is stated.
     - Bench ``selective`` (an ACK of A+1 while its resend reads the slot that
       a waiting TL flit will take, with the window full).
   * - R3
     - "Started" meant the ``phy_tx`` transfer in the repeat rule but had to
       mean the first read in the drop rule; an ACK or NAK between the two
       dropped a resend after its beat 0 was read, splitting the flit.
     - medium
     - Two states: pending until the beat-0 read issues, issued from then on,
       always completing both beats. The left flag alone decides between an
       ignored copy and a repeat.
     - Bench ``selective`` (a NAK of A and an ACK 0 to 6 cycles behind a
       selective NAK, PHY stalls around the resend and between its beats,
       with the framing check on every flit).
   * - R4
     - A selective NAK of 0 fell inside a window across 1023 and started a
       resend; a selective NAK of 1 gave A = 0.
     - low
     - K = 0 is never in the window and never remembered; K-1 of 1 is 1023.
     - Bench ``wrap`` (selective NAKs of A+3 and of A+128 across 1023) and
       ``errors`` (number 0).

Findings after sign-off
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A TL that sends a beat 0 where beat 1 is due, just as a NAK starts a
       replay, saw ``tl_tx_ready`` low between the new flit's beats until the
       replay ended; the probe was not among the runs.
     - low
     - The interface document states when ready may stay low between the new
       flit's beats (section "Full replay").
     - Bench ``errors`` (an abandoned beat 0 at 12 offsets after a NAK that
       replays 18 flits).
   * - P2
     - ``+test=phy_backpressure +seed=1`` failed the timer-cause check by two
       cycles.
     - low
     - The block was right: the bench measured from the last replayed beat's
       ``phy_tx`` transfer after 12 stalled cycles. It now bounds the cycle in
       which that beat entered the egress from the last three cycles at
       ``phy_tx`` without a stall, and checks with no slack.
     - Bench ``phy_backpressure`` seeds 1 and 11 and ``timer`` (a block
       expiring one or three cycles early fails all three).
   * - P3
     - The timing model's late clock-to-output arc of ``tl_rx_type[1]`` read
       375 ps above the block (r33 base, SS): the port shared its register
       with ``tl_rx_data[865]`` and hung on that port's net.
     - medium
     - Every output driven by logic or feeding inner cells gets a buffer that
       drives the port alone; views are written from sign-off's extraction.
     - ``make check-models`` on each revision's views (run r34, and in
       ``make signoff``); ``make test-check-models`` fails on a scaled arc.
   * - P4
     - The ECO stage ended after three rounds with one pin 30 ps over its slew
       limit and did not fail (final revision, r34).
     - medium
     - Rounds run until nothing is left, up to six, and the stage fails if a
       violation remains.
     - Run r34 (five rounds on the final revision) and sign-off electrical.
   * - P5
     - The model check failed the final revision's shift models at
       ``ring_rst_n`` as 75 ps pessimistic (r35), and passed eleven ports per
       shift set as "no arc, no path" without reading the model. Its shift
       reference lost every register behind a clock gate: with ``scan_en``
       held at 1 on the port, OpenSTA passes no rising edge through the
       gates, while sign-off times those registers and the models have their
       arcs.
     - medium
     - In shift mode the check holds ``scan_en`` at the leaves of its tree
       other than the gates' SE pins, before the SDC is read; a figure that
       only the model or only the block has fails.
     - ``make test-check-models`` (a shift model without ``tl_tx_data[0]``'s
       arcs fails; the old check passed it); ``make check-models`` on the
       r35 views and in run r37.
   * - P6
     - Hold repair padded ends that already met its 5 ps margin: at global
       route in run r40 it added 1,339 hold buffers for the 6 ends below the
       margin, and the routed inputs that carried buffers kept 32.4 ps of
       hold slack at FF at the median.
     - medium
     - Hold repair takes the margin as added hold uncertainty with a repair
       margin just under zero (``repair_hold`` in ``flow/lib.tcl``).
     - Runs r41 and r42: ``make cell-breakdown`` (port hold buffers 2,471 to
       1,747 in the base), sign-off slack (hold +4.9 and +6.0 ps at FF).
   * - P7
     - The ECO's rounds drifted apart (final revision of run r41a: -5.9 ps,
       then -179.3 ps). Its repairs time the nets they make as straight
       wires, which the router takes round the SRAMs, and slew repair used
       HB1xp67 delay cells as buffers, one at 212.6 ps behind a long wire.
     - medium
     - Delay cells serve hold repair only; global route repairs the slew and
       load limits on its routes. The drift on other changes stays open
       (runs r41c, r41d).
     - Runs r41b, r41e and r42 (the ECO closes both revisions in three
       rounds).
   * - P8
     - The timing models are optimistic for hold at the inputs whose pins
       drive long wires, by up to 60.2 ps at SS (run r42), since a model
       gives the pin a lumped capacitance.
     - high
     - Every input drives a fixed buffer beside its pin, and the router
       keeps the pin's net short (runs r43 to r45); the ECO routes a pin
       net that still comes out long again on M2 to M4 in the strip below
       the SRAMs (run r46c). Release 1.2 (run r47) passes on every set of
       both revisions; its first build (r45) failed the base at two inputs
       whose pin nets were 71 and 72 um long under SRAM pair 3.
     - ``make check-models`` (both revisions pass, run r47), ``make
       test-check-models`` and ``make pin-nets``.
   * - P9
     - Sign-off's clock slew check failed on the final revision of run r44:
       a leaf net that the router took over SRAM pair 3 gave one flop
       61.0 ps at TT, over 60 ps. The flow's constraints carry no clock slew
       limit and ``repair_design`` leaves clock nets alone.
     - high
     - The ECO holds register clock pins to the tree's 50 ps at SS and routes
       their nets again, bounded and first (``flow/eco.tcl``).
     - Runs r44c, r45 and r47 (sign-off clocks: 33.3 ps at most on the
       final, 36.3 ps on the base).
   * - P10
     - The static drop on VDD rose from 1.67% to 2.22% (base) at the clock
       root, beside which the tree stage places the isolation buffers of
       four SRAM branches (run r44).
     - low
     - None yet: spreading the buffers drew a new route with more long pin
       nets (run r44b). The drop is within the 3% limit, and the
       integration notes give the top's share.
     - Sign-off ir (runs r45 and r47).
