Protocol models
===============

The replay protocol is checked in two Murphi models before the replay control
RTL is written. ``model/rpl_messages.m`` has a flit as its step and checks
that the numbering, acknowledge and replay rules deliver every flit once and
in order, and that the link never stops with an ACK owed.
``model/rpl_pipeline.m`` steps once per ``clk`` cycle through the transmit
pipeline and checks framing, the SRAM port, the read-ahead queue and the cycle
budgets. Both are checked with rumur by ``make model`` (``model/model.mk``),
which also runs each model with one rejected rule put back and requires that
run to fail with the expected message.

Message model
-------------

Two Culantro-RPL ends face each other. Each end has a transmitter, a receiver
and a TL that offers flits beat by beat and may pause between the beats, or stop
for good after beat 0. Each direction has an in-order channel that carries the
flit number, a data tag and the DLP (kind and ACK/NAK number) on every flit,
NOPs included. The channel may lose a flit, corrupt it (the receiver sees
``phy_rx_good`` low) or deliver it to a TL receive buffer that is full. The
replay timer is an event that can fire whenever flits are unacknowledged and no
replay runs.

Numbers run from 1 to 5 with 5 followed by 1, so distances are taken modulo 5,
as 1023 is in the design. The duplicate range is 1 to 2 (511 in the design).
The replay buffer has 2 slots with a slot index of its own. Because 5 is not a
multiple of 2, slot and number drift apart at each wrap, which is the case that
breaks a slot taken from the number. The data tag is the TL's own count of
flits, kept apart from the stamped number, so a wrong slot or a wrong number
both show as wrong data.

These are checked:

* a new flit is written only to a free slot, and the slots in use match the
  stored count (every flit is held until it is acknowledged);
* the partner's last delivered number always lies between the retire pointer
  and the newest stored flit, so no flit retires before it is delivered;
* the TL receives exactly the tags sent, in order, with no duplicate or gap;
* an ACK or NAK outside the window, or a replay past the stored flits, is an
  error;
* from every reachable state the link can drain: nothing stored, nothing owed
  and nothing in flight (a rumur ``liveness`` property, which fails on any
  deadlock or livelock).

Left out: replay and retrain counts, retraining and link-down, selective NAK,
resets, the ring and its counters, and all beat timing.

Pipeline model
--------------

One transmitter, cycle by cycle: the TL handshake with pauses between beats,
the ingress skid (2 beats), the stamp stage with its SRAM write, the single
SRAM port, the read-ahead queue with its credit rule (``READ_AHEAD_BEATS`` 2),
the egress merge register, the output register held by ``phy_tx_ready``, and
the ACK-retire stage one cycle after ``phy_rx``. The partner is free inputs
each cycle: an ACK or NAK up to the newest flit already sent (at most one per
two cycles, and a further NAK only after a flit has been sent), an owed ACK
and a timer expiry. Window 2 slots, numbers 1 to 3.

These rules are the model's, taken from the interface and the plan:

* a new flit enters the egress only once beat 1 is in the skid, and no new
  flit enters the egress while a replay is pending or running;
* ``tl_tx_ready`` falls for a replay only at a flit boundary of ``tl_tx``;
* the SRAM write of a beat in the stamp stage goes before a replay read;
* a read issues only while queue entries are below ``READ_AHEAD_BEATS``
  after the cycle's data has been queued or bypassed;
* an ACK or NAK moves the read pointer only at a flit boundary. A NAK drops
  the queued beats of flits that have not started in the egress, but keeps or
  still reads the beat 1 that the egress owes;
* the replay reads to the live count of stored flits;
* a NOP starts only at an egress flit boundary, never while a replay is
  pending or running, and not while the ingress holds a whole flit that has
  a slot;
* a new beat 0 waits in the skid while a replay is pending or running (the
  first counterexample below forced this).

These are checked:

* beat 0 at ``phy_tx`` is always followed by its own beat 1;
* a replay read finds both beats of the slot written, with the expected flit;
* the read-ahead queue never overflows;
* every flit stored at the NAK, or committed while the replay runs, enters the
  egress in that replay (or is retired first);
* NAK to first replayed beat 0 at ``phy_tx``, counted in the state, is at most
  6 cycles when ``phy_tx_ready`` stays high (the interface allows 8, the plan
  states 6, so make checks 6);
* TL to PHY latency of a chosen beat is at most 5 cycles, for beats that meet
  no replay, no full window, no low ``phy_tx_ready`` and no TL pause inside
  their flit;
* the egress never spends 8 cycles with ``phy_tx_ready`` high, work waiting
  (a replay, an owed ACK, a whole flit, or a beat in the egress) and nothing
  sent. This is the deadlock check, because rumur's liveness check was too slow
  for millions of states.

Left out: the receive path, a PHY transmit skid, retraining and link-down,
selective NAK, resets and flit contents other than the number. The latency
watch and the NAK inputs are run as separate settings, so the latency of a
beat is never measured next to a NAK.

Runs
----

All figures are from one ``make model`` run with rumur v2025.02.02 and 4
threads, which took 4 min 57 s with the fault runs. The bounded window 3 run
counts slightly different states from run to run (up to 1,591,087 seen),
because the bound cuts the threads' search at different places.

.. list-table::
   :header-rows: 1

   * - run
     - setting
     - states
     - time
   * - ``messages_lossy``
     - TL of one end only, 2 flits in flight each way, any number of losses, timer
     - 408,408
     - 6 s
   * - ``messages_clean``
     - TL at both ends, 2 flits in flight, no loss, no timer
     - 324,816
     - 4 s
   * - ``messages_crossed``
     - TL at both ends, 1 flit in flight, one loss in the run, timer, no drain check
     - 23,271,600
     - 103 s
   * - ``pipeline_replay``
     - NAK and timer inputs, window 2
     - 2,484,964
     - 60 s
   * - ``pipeline_latency``
     - latency watch, ACKs only, window 2
     - 23,402
     - 1 s
   * - ``pipeline_window3``
     - NAK and timer inputs, window 3, first 18 cycles only
     - 1,523,048
     - 35 s

Both directions with losses, the timer and flits in flight at once exceed
five minutes, and so does the pipeline at window 3 without a bound. The
``messages_crossed`` run therefore has no drain check, and the window 3 run
covers only traces of up to 18 cycles.

Counterexamples
---------------

NAK to replay in 7 cycles (``fault_stamp_in_replay``). With 3 slots, flit 1
stored and flit 2 half launched, a NAK arrives in cycle 0. Beat 1 of flit 2
takes the SRAM port in cycle 2, as planned. Beat 0 of flit 3 then enters the
stamp stage and takes the port in cycle 3, so the first read issues in cycle 4
and the first replayed beat leaves in cycle 7. That is within 8, but not the 6
that the plan states. We now hold a new beat 0 in the skid while a replay is
pending or running, and the window 3 run then reads 6. At window 2 the case
cannot occur, because flit 3 finds no slot.

TL to PHY latency reaches 5. An owed NOP may start in the cycle in which beat 1
of the next flit transfers at ``tl_tx``, because beat 1 is not yet accepted. The
flit then waits for the NOP's beat 1 and leaves one cycle late. The worst case
is exactly the 5-cycle limit (``fault_latency_4`` fails at 4), so there is no
spare cycle for a transport stage in the egress.

Both-ended full window. With both windows full, a whole flit waiting for a
slot at each end and an ACK owed at each end, a NOP rule that let the waiting
flit hold back the NOP leaves both ends silent (``fault_nop_behind_full``).
The run needs two flits in flight each way. With one, the case cannot be
reached. With the timer this recovers only on expiry.

TL stopped after beat 0. If any beat in the ingress held back a NOP
(``fault_nop_behind_beat``), an end whose TL stops after beat 0 never sends
its ACK. The partner's timer replays only renew the owed ACK, so the link
never drains.

The remaining fault runs put back rejected rules and fail as they should:

.. list-table::
   :header-rows: 1

   * - run
     - rule put back
     - failure
   * - ``fault_slot_by_number``
     - slot taken from the number
     - flits 5 and 1 share a slot in a full window after the wrap
   * - ``fault_number_zero``
     - numbers include 0
     - flit 0 is dropped as a gap, flit 1 is then in order and the TL loses a flit
   * - ``fault_repeat_ack``
     - ACK of A taken as an error
     - two-sided traffic repeats the ACK at once
   * - ``fault_replay_pointer``
     - ACK during a replay leaves the pointer
     - the replay runs past the stored flits
   * - ``fault_half_flit_launch``
     - beat 0 enters the egress before beat 1 is accepted, ready falls at once
     - the egress waits for a beat 1 the TL cannot send
   * - ``fault_fixed_range``
     - replay range fixed at the NAK
     - the flit committed in cycle 2 is left out and the replay never ends
   * - ``fault_nop_in_replay``
     - NOP while the first replay read is pending
     - first replayed beat after more than 6 cycles
   * - ``fault_jump_mid_flit``
     - pointer jump between the beats of a replayed flit
     - beat 0 followed by another flit's beat 0 at ``phy_tx``
   * - ``fault_credit``
     - read allowed with the queue full
     - read-ahead queue overflow

One rejected rule is not caught. A NOP that a whole flit does not hold back
(FAULT 4 in the pipeline model) still gives 5 cycles, the same as the design,
because the pipeline has no transport stage. It is not in ``make model``.

Directed tests
--------------

Each counterexample is a testbench case.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - check
   * - wrap with a full window
     - 128 flits outstanding across 1023 to 1, both directions
     - no slot reuse, data in order
   * - repeated ACK
     - one-sided traffic, partner repeats its last ACK
     - ``ACK_ERRORS`` stays 0
   * - both windows full
     - both ends hold 128 flits and have a flit waiting, ACKs owed
     - a NOP carrying the ACK leaves before any timer expiry
   * - TL stops after beat 0
     - TL stops after beat 0 while an ACK is owed
     - the NOP leaves, the partner retires its flits
   * - NAK during a half-launched flit
     - NAK at each cycle offset of a new flit, with a TL gap between beats
     - replay starts, ``nak_replay_cycles`` at most 8 (6 expected)
   * - new flit behind a NAK
     - NAK with a further flit accepted behind a committing beat 1, window not full
     - first replayed beat in 6 cycles, every stored flit replayed
   * - NOP during replay
     - ACK owed when a NAK arrives, at each phase
     - no NOP before the first replayed flit
   * - ACK or NAK at each replay beat
     - ACK and NAK at beat 0 and beat 1 of a replayed flit
     - ``phy_tx_last`` framing, no flit split
   * - replay with backpressure
     - ``phy_tx_ready`` toggling during a replay, ``READ_AHEAD_BEATS`` 2 and 3
     - no lost or repeated beat, one beat a cycle when ready
   * - NOP in front of a new flit
     - ACK owed, TL idle, then a flit offered back to back
     - ``tx_latency_cycles`` at most 5

Final revision: selective replay
--------------------------------

Both models take the selective NAK under the constant ``SELECTIVE``, which is 0
in the files and set to 1 by ``make`` for the runs below. With 0 the models
are the base models, and the base runs above give the same state counts as
before.

Message model
~~~~~~~~~~~~~

A receiver that owes a NAK may send a selective NAK naming its expected flit
instead, chosen freely at each flit it sends. With ``REPEATS`` above 0 the
partner repeats: until its next in-order delivery it may send its selective
NAK again in up to ``REPEATS`` later flits, NOPs included. Only selective NAKs
are repeated, since a repeated plain NAK costs a full replay per copy in the
base revision too.

The transmitter keeps the remembered number M with its flag L, the request
list (a pending entry and an issued entry), the replay count and a retraining
state. A resend takes two steps: the read of beat 0 moves the pending entry to
the issued entry, and the send puts the flit on the link. Other ends' flits can
arrive between the two, which is how a second selective NAK meets an issued
resend. The selective outcomes follow the final revision's rules: retirement
up to K-1, the resend of K, the ignored copy, the repeat fallback, insertion
into a full replay that has already sent K, and the base handling one past the
newest flit. Every trigger counts. At a count of ``REPLAY_LIMIT`` (4) the end
retrains instead: the running replay stops and no resend is requested until a
free "link returns" step clears the count, M and the pending entry and starts
one full replay. While retraining, the end sends no new, replayed or resent
flit. The block differs here in what reaches a PHY that is retraining: a
resend requested before the retrain request may still be sent, and the list
clears when the link returns, which the model's link-return step covers. The
block also lets a replay already running at the trigger go on to its end,
which the models do not cover.

Numbers, duplicate range, slots and losses are as in the base model (1 to 5,
1 to 2, 2 slots). The ``messages_selective`` and ``messages_repeat`` runs carry
one flit in flight each way, because two in flight with the drain check runs
past five minutes. ``messages_selective_deep`` carries two and leaves out the
drain check.

These are checked in addition to the base checks, which all stay on:

* M is always A+1 while it is valid, and the pending entry, if any, is M;
* a full replay never sends a flit twice between two triggers;
* a full replay from the repeat rule follows a send of M since M was set or
  since the previous such replay (at most one full replay per send that left);
* the selective resends since the last retirement never exceed the replay
  count plus one. Each resend without progress needs a counted trigger before
  the next one, so repeated selective NAKs without progress still reach
  retraining after four full replays;
* the link drains (now also with no issued resend and no retraining left).

Pipeline model
~~~~~~~~~~~~~~

The partner may send a selective NAK K = R+1 under the same rules as a NAK (R
no further than the newest flit sent, a further NAK or selective NAK only after
a flit has left). A repeated selective NAK is therefore one of the inputs.
Because the numbers run only to 3, one past a full window would read as A
itself, so a selective NAK past the newest flit is left out when the window is
full. The message model covers that case.

Added to the transmit pipeline:

* the pending entry and the second read pointer (number, slot, beat), sharing
  the single SRAM port and the read-ahead queue with the replay read;
* the read path serves the beat 1 of an issued resend first, then the replay's
  beat 1, then a pending resend at a flit boundary of the replay reads, then the
  replay's next beat 0. A stamp-stage write still takes the port first;
* a full-replay trigger drops the queued replay beats of flits that have not
  started, as before, but keeps the resent beats, and the issued resend's
  beat 1 is still read;
* new flits, ``tl_tx_ready`` and NOPs wait while a resend is pending or
  issued, as for a replay. Buffer beats in the queue go first at an egress
  flit boundary;
* a timer expiry is an input only while no resend is pending, issued or has a
  beat short of the egress merge register.

These are checked in addition to the base checks: framing at ``phy_tx``
(``flit split at phy_tx``), a resend read finds the flit it names in a fully
written slot, queue overflow, every flit stored at a trigger still enters the
egress in that full replay, and the stall check. The resend bound is counted
from the selective NAK at ``phy_rx`` to beat 0 of the resent flit at
``phy_tx``, with ``phy_tx_ready`` high, at most 6 cycles for a resend outside
a full replay (``RESEND_LIMIT``) and at most 7 for an insertion into one
(``INSERT_LIMIT``). The NAK to first replayed beat bound is checked at 7 in the
selective settings (see below) and at 6 when no plain NAK is an input.

Sizes
~~~~~

Requests collide at 2 slots. Both list entries are used when a second
selective NAK arrives while a resend is issued, which both models reach at 2
slots. A third selective NAK that replaces a pending entry needs K1 issued with
K2 and K3 still stored. New flits wait while a resend is pending, so all three
were stored together, which takes 3 slots. The message model at 3 slots runs
far past five minutes, so that case is only in ``pipeline_selective_window3``.

Each of these was seen reachable once by adding a temporary assertion that
the case never happens: both entries in use, insertion into a full replay, the
repeat fallback, retraining, a NAK meeting a pending and an issued resend, a
selective NAK and an expiry in one cycle, and the third selective NAK at
window 3.

Decisions
~~~~~~~~~

NAK to first replayed beat in 7 cycles (``fault_nak_6_selective``). A full
replay of flit 1 runs, the egress has taken its replayed beat 0, and a
selective NAK 1 arrived after the replay read flit 1, so a resend of flit 1 is
issued with beat 0 read. A NAK arrives in cycle 0 and starts a new replay in
cycle 1. The owed replay beat 1 goes in cycle 2, the resent flit in cycles 3
and 4, and the new replay's beat 0 reaches ``phy_tx`` in cycle 7. We keep the
rule that an issued resend always completes, so the second read pointer never
aborts, and check 7 in the selective settings. That is within the 8 of the
interface but above the plan's 6, so the specification has to state 7 for a
NAK that meets an issued resend.

Insertion in 7 cycles. A full replay of flits 1 and 2 from the repeat rule
has read beat 0 of flit 2 when a selective NAK 2 arrives. The replay had read
K, so flit 2 is resent after the replay's flits 1 and 2, and its beat 0 reaches
``phy_tx`` in cycle 7 (``INSERT_LIMIT`` 6 fails). We take "already read" to
include a read issued in the cycle of the ACK-retire stage, and insert at the
next flit boundary of the read path, so beats already in the read-ahead queue
go first. This meets the 7 of the rules. A resend outside a full replay reaches
``phy_tx`` within 6 cycles (``RESEND_LIMIT`` 5 fails).

Where the rules are silent, the models take these choices. No trace forced
them, and none of them is contradicted by a run:

* U in the test for one past the newest is the registered count, before a
  flit committed in the same cycle;
* a trigger at a replay count of 4 clears the pending entry and stops the
  running replay. M stays until the link returns;
* an expiry in the cycle of a repeat gives one full replay, and M stays.

The models also let beat 0 of M leaving ``phy_tx`` in the cycle in which M is
set leave L low, which the interface, section Remembered flit, states for the
block.

Fault runs
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - rule put back
     - failure
   * - ``fault_repeat_before_left``
     - a copy of the selective NAK before the resend left is taken as a
       repeat (with a repeating partner this climbs to retraining without a
       loss)
     - full replay from the repeat rule before the send of M left
   * - ``fault_replay_restart``
     - a selective NAK during a full replay restarts the replay and counts
     - the restarted replay sends flit 1 a second time without a trigger
   * - ``fault_resend_mid_flit``
     - the resend read may start between the two beats of a replay read
     - beat 0 of the resent flit follows a replayed beat 0 at ``phy_tx``
   * - ``fault_resend_after_replay``
     - a pending resend waits for the full replay to end
     - selective NAK to resent beat 0 over 7 cycles
   * - ``fault_nak_6_selective``
     - the plan's 6 cycles from NAK to replay
     - 7 cycles when the NAK meets an issued resend (trace above)

Runs
~~~~

All figures are from one ``make model`` run with rumur v2025.02.02 and 4
threads, which took 20 min 25 s with the base runs and all fault runs. The
base runs gave the state counts in the base table (the bounded window 3 run
1,451,529), and took up to half as long again as listed there, on a busier
machine. The bounded runs count slightly different states from run to run
(``pipeline_selective_window3`` counted 4,642,736 in an earlier run).

.. list-table::
   :header-rows: 1

   * - run
     - setting
     - states
     - time
   * - ``messages_selective``
     - TL of one end, 1 flit in flight each way, any number of losses, timer
     - 1,873,112
     - 37 s
   * - ``messages_repeat``
     - as ``messages_selective``, partner repeats once
     - 5,359,076
     - 122 s
   * - ``messages_selective_deep``
     - as ``messages_selective`` with 2 flits in flight, no drain check
     - 14,518,676
     - 137 s
   * - ``pipeline_selective``
     - ACK and selective NAK inputs, window 2
     - 1,926,093
     - 63 s
   * - ``pipeline_selective_nak``
     - all inputs, window 2, first 22 cycles only
     - 4,005,301
     - 117 s
   * - ``pipeline_selective_window3``
     - all inputs, window 3, first 18 cycles only
     - 6,550,614
     - 199 s

The fault runs took 26 s or less each.

Left out
~~~~~~~~

* Link-down, core reset, the retrain count and the snapshot counters. Link-down
  and reset clear the selective state as in the rules, which no run shows.
* In the message model, the third selective NAK that replaces a pending entry
  (it needs 3 slots), selective NAKs in both directions with losses, and the
  drain check with two flits in flight or a partner that repeats twice.
* In the pipeline model, the replay count, retraining and a repeating partner
  that sends faster than one selective NAK per flit sent. Plain NAKs and
  expiries meet selective NAKs only in the first 22 cycles at window 2 and the
  first 18 at window 3.
* The time from a selective NAK to beat 0 of K when a running replay has not
  read K yet and simply goes on. There is no resend in that case, and the model
  does not count it.
* The latency watch is not run with selective NAKs.
