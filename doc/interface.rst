Culantro-RPL interface
======================

Culantro-RPL sits between the transaction layer (TL) and the logical PHY of one
PCIe 6.0 x16 root port in flit mode. It numbers each payload flit from the TL,
keeps it until the link partner acknowledges it, fills in the DLP bytes and
sends it to the PHY. On the receive side it checks sequence numbers, drops
duplicates and bad flits, raises NAKs and delivers good, in-order payload flits
to the TL. This document gives what is seen at the ports and through the
register ring, in enough detail to verify the block from it.

Clocks, resets and timing conventions
-------------------------------------

All flit ports and ``rst_n`` are synchronous to ``clk`` (1.0625 GHz, 941 ps).
The ring ports and ``ring_rst_n`` are synchronous to ``ring_clk`` (250 MHz), which
is asynchronous to ``clk``. Both resets are synchronous and active low. A
"cycle" below is a ``clk`` cycle, numbered by the rising edge that ends it. A
transfer happens at the rising edge that ends a cycle in which valid and ready
are both high.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, synchronous to ``clk``, active low
   * - ``tl_tx_valid``, ``tl_tx_ready``
     - in, out
     - 1, 1
     - TL transmit handshake
   * - ``tl_tx_data``
     - in
     - 1024
     - beat bytes, byte n at bits 8n+7..8n
   * - ``tl_tx_last``
     - in
     - 1
     - high on beat 1 of a flit
   * - ``tl_tx_type``
     - in
     - 2
     - flit type, sampled with beat 1, stored with the flit
   * - ``phy_tx_valid``, ``phy_tx_ready``
     - out, in
     - 1, 1
     - PHY transmit handshake
   * - ``phy_tx_data``, ``phy_tx_last``
     - out
     - 1024, 1
     - flit beats with the DLP filled in
   * - ``phy_sb_retrain_req``
     - out
     - 1
     - request to retrain the link
   * - ``phy_sb_link_up``
     - in
     - 1
     - link is up (LinkUp)
   * - ``phy_sb_link_down``
     - out
     - 1
     - retrain limit reached, held until ``rst_n``; also read by the TL
   * - ``phy_rx_valid``, ``phy_rx_ready``
     - in, out
     - 1, 1
     - PHY receive handshake
   * - ``phy_rx_data``, ``phy_rx_last``
     - in
     - 1024, 1
     - received beats, already FEC-corrected and CRC-checked
   * - ``phy_rx_good``
     - in
     - 1
     - CRC verdict of the flit, valid with beat 1
   * - ``tl_rx_valid``, ``tl_rx_ready``
     - out, in
     - 1, 1
     - TL receive handshake
   * - ``tl_rx_data``, ``tl_rx_last``, ``tl_rx_type``
     - out
     - 1024, 1, 2
     - delivered beats and the flit type (the type of the flit on both beats
       is taken from beat 1 bits 865..864 of the head beat, so it is meaningful
       on beat 1 only)
   * - ``ring_clk``
     - in
     - 1
     - register ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, synchronous to ``ring_clk``, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ring words from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ring words to the next node
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40, 40
     - scan chain ends; the outputs are low until chains are stitched

Stream rules
------------

Every flit stream (``tl_tx``, ``phy_tx``, ``phy_rx``, ``tl_rx``) carries one
256-byte flit in exactly two beats. Beat 0 holds bytes 0 to 127 and has
``*_last`` low. Beat 1 holds bytes 128 to 255 and has ``*_last`` high. Valid
must not depend on ready, and once valid is high the beat is held unchanged
until it transfers. The block keeps these rules on its outputs, with one
exception: a core reset withdraws ``phy_tx_valid`` and ``tl_rx_valid`` at once,
even between the two beats of a flit (see Resets).

``phy_rx_ready`` is high in every cycle in which the core is out of reset,
because a link cannot be held back and the partner's ACKs must keep flowing.
``tl_tx_ready`` and ``tl_rx_valid`` follow the rules below.

Flit format
-----------

Bytes 0 to 235 are TLP bytes and pass through the block unchanged. Bytes 236 to
241 are the DLP, which the block fills on every flit it sends, new or replayed.
Bytes 242 to 255 (CRC and FEC) are sent as zero, because the logical PHY
computes them. Received flits reach the TL with all 256 bytes as received.

The DLP lies in beat 1. Bit positions below are within ``*_data`` of beat 1.

.. list-table::
   :header-rows: 1

   * - byte
     - beat 1 bits
     - field
   * - 236
     - 865..864
     - flit type (0 in a NOP flit)
   * - 236
     - 871
     - payload flag: 1 for a payload flit, 0 for a NOP flit
   * - 237, 238
     - 881..872
     - the flit's own sequence number, 1 to 1023 (0 in a NOP flit)
   * - 239, 240
     - 897..888
     - ACK/NAK number
   * - 241
     - 905..904
     - ACK/NAK kind: 0 none, 1 ACK, 2 NAK, 3 selective NAK

All other DLP bits are zero on transmit and ignored on receive. A NOP flit has
every TLP byte zero.

Sequence numbers
----------------

Payload flits are numbered 1 to 1023, and 1023 is followed by 1. Zero is never a
payload number. For two numbers a and b in 1..1023 the distance
``dist(a, b) = (b - a) mod 1023`` lies in 0..1022. In an ACK/NAK number, 1023
also stands for "the flit before flit 1", which is the state after a reset.

Transmit
--------

Normal operation
~~~~~~~~~~~~~~~~

The TL offers flits at ``tl_tx``. The block gives each flit the next sequence
number (1 after a core reset), stores its TLP bytes and type in the replay
buffer, and sends it at ``phy_tx`` with its DLP filled in. With ``phy_tx_ready``
high and no replay or NOP in the way, a beat that transfers at ``tl_tx`` in
cycle 0 is presented at ``phy_tx`` in cycle 4, and both beats of a flit leave in
consecutive cycles. The worst case over all states in which no replay or
resend is pending or running and a replay-buffer slot is free is 5 cycles
(``tx_latency_cycles``), measured per beat from its ``tl_tx`` transfer to its
``phy_tx`` transfer, with ``phy_tx_ready`` high and the two beats of each flit
offered back to back.

A flit enters the egress only once both of its beats have been accepted, so a
TL that pauses between the beats never leaves half a flit in front of a replay
or a NOP. The block accepts one beat a cycle in sustained traffic, which is one
flit every two cycles (``tx_cycles_per_flit`` at most 2.0).

The replay buffer holds 128 flits. A flit counts as stored once both of its
beats are written. While 128 flits are unacknowledged, a new flit waits in the
ingress and ``tl_tx_ready`` falls once the ingress is full.

Every flit sent carries in its DLP the newest acknowledge state of the
receiver (see Receive): a NAK if one is owed, else an ACK of the last good
in-order flit received. Until the first good payload flit (in order, duplicate
or gap) since the core reset, the kind is none and the number is 0, except
for an owed NAK, which is sent once with number 1023.

NOP flits
~~~~~~~~~

When an ACK or NAK is owed and no payload or replay flit can start, the egress
sends a NOP flit. A NOP takes no sequence number and is not stored. A flit
waiting in the ingress holds back an owed NOP only when both of its beats have
been accepted, a replay-buffer slot is free and no replay is pending, because
only then can it start at once and carry the ACK itself. A flit that lacks beat
1, or that waits for a free slot, never blocks the ACK that the partner needs
to free its own buffer.

ACK and NAK processing
~~~~~~~~~~~~~~~~~~~~~~

The transmitter keeps the number of the last acknowledged flit, A (1023 after a
core reset), and the number of stored unacknowledged flits, U (0 to 128). The
unacknowledged window is A+1 to A+U. Each good received flit, payload or NOP,
carries an ACK/NAK that is processed in the cycle after its beat 1 transfers at
``phy_rx`` (the ACK-retire loop). For an ACK/NAK number K:

.. list-table::
   :header-rows: 1

   * - received
     - condition
     - outcome
   * - ACK K
     - 1 <= dist(A, K) <= U
     - flits A+1 to K retire, A becomes K
   * - ACK K
     - K = A
     - a repeat; nothing happens
   * - NAK K
     - 1 <= dist(A, K) <= U, or K = A
     - flits up to K retire, then a full replay of all flits still stored starts, if any
   * - selective NAK K
     - as a NAK of K-1 (K-1 of 1 is 1023)
     - as a NAK of K-1. Selective replay is the final revision's.
   * - any
     - K = 0, or K outside the window and not A
     - ignored, and counted in ``ACK_ERRORS``
   * - kind none
     -
     - nothing

A retirement of at least one flit restarts the replay timer and clears the
replay count and the retrain count. Every NAK and selective NAK in a good flit
is counted in ``NAKS_RECEIVED``, whatever its number.

Full replay
~~~~~~~~~~~

A replay sends every stored unacknowledged flit again, oldest first, with its
original sequence number and type and a fresh DLP. It runs to the live count of
stored flits, so a flit whose beat 1 is written after the replay started is
sent too. While a replay is pending or running, no new flit starts, a new
beat 0 waits in the ingress skid, and ``tl_tx_ready`` falls at the next flit
boundary of ``tl_tx``.

``tl_tx_ready`` never falls between the two beats of a flit that the TL sends by
the stream rules. After a framing error at ``tl_tx`` (a beat 0 where beat 1 is
due), ready may stay low between the beats of the new flit while a flit accepted
before it waits for ``phy_tx``, and until a replay ends that became pending in
the cycle of the abandoned beat 0 or of the new beat 0. A replay is pending from
the second cycle after the ``phy_rx`` transfer of the beat that carries its NAK.
At a flit boundary it may also be low for a cycle or two while a whole flit
waits in the ingress and may not start in the next cycle: when a NAK arrives,
the timer expires, the link returns, the window is one slot from full, the PHY
transmit skid is full, or a NOP holds the merge register.

From a NAK at ``phy_rx`` to the first replayed beat at ``phy_tx``, with
``phy_tx_ready`` high, takes 5 to 7 cycles and at most 8 (``nak_replay_cycles``,
measured from the ``phy_rx`` transfer of the beat that carries the NAK to the
``phy_tx`` transfer of beat 0 of the first flit of the replay it starts). This
holds at every phase of a new flit, a NOP and a replay.

During a replay:

* An ACK that retires flits at or beyond the next flit to be replayed moves the
  replay past them. A replay with nothing left ends. Beats that the read path
  has already read (up to ``READ_AHEAD_BEATS``, and the rest of a flit begun)
  still leave.
* A NAK restarts the replay from the new A+1.
* Either change takes effect at a flit boundary. A replayed flit is never split,
  so beat 0 of a flit is always followed by its own beat 1.

A replayed flit that the partner has already received is harmless, because its
receiver drops duplicates.

Replay timer, retraining and link-down
--------------------------------------

The replay timer counts cycles while flits are unacknowledged (U > 0), no replay
is pending or running, ``phy_sb_retrain_req`` is low, ``phy_sb_link_up`` is high
and ``phy_sb_link_down`` is low. It restarts from zero on any retirement, on its
own expiry and when the last beat of a replay enters the egress. It expires when
its count reaches or passes ``TIMER_LIMIT``, counts the expiry in
``TIMER_EXPIRIES`` and triggers a full replay. A limit lowered below the running
count therefore expires in the cycle after the new limit is in use. The restart
at the end of a replay happens when its last beat enters the egress merge
register, so a PHY stall after that point shortens the interval seen at
``phy_tx``.

A replay trigger is a NAK that leaves stored flits, a timer expiry, or the
return of the link (below). The replay count counts replays without progress.
At each trigger:

* if the replay count is below 4, it increments and the replay starts, counted
  in ``REPLAYS``;
* if it is 4, no replay is sent. A replay already running goes on;
  link-down stops it as below. The retrain count increments. If it now
  reaches or passes ``RETRAIN_LIMIT`` (a limit of 0 acts as 1),
  ``phy_sb_link_down`` rises.
  Otherwise ``phy_sb_retrain_req`` rises and the retraining is counted in
  ``RETRAINS``.

So four full replays are sent without progress before the first retrain
request. While ``phy_sb_retrain_req`` is high or ``phy_sb_link_up`` is low, the
timer does not count and no trigger is taken, but ACKs still retire flits, a
retirement still restarts the timer and clears both counts, and new flits and
NOPs still leave while ``phy_tx_ready`` is high. Replay control acts on
``phy_sb_link_up`` one cycle after the edge that samples it.

Retrain handshake. The PHY holds ``phy_sb_link_up`` low for the whole of a
retraining. ``phy_sb_retrain_req`` falls at the first rising edge after its rise
at which ``phy_sb_link_up`` is sampled low. When ``phy_sb_link_up`` rises again,
the replay count clears (the retrain count does not), and if flits are stored,
one full replay is triggered, which counts as the first replay of the new round.
A fall of ``phy_sb_link_up`` without a request (the PHY retraining on its own)
is handled the same way.

Link-down. ``phy_sb_link_down`` stays high until ``rst_n``. From the cycle after
it rises:

* ``tl_tx_ready`` falls at the next flit boundary of ``tl_tx``. A flit whose
  beat 0 was accepted has its beat 1 accepted and discarded.
* The stored flits are abandoned. ACKs and NAKs received after link-down are
  still judged and counted against the flits held, and start nothing. No replay
  or new flit enters the egress, and the timer stops. A flit already in the
  egress still leaves, so at most one payload flit is first presented at
  ``phy_tx`` after link-down rises. With ``phy_tx_ready`` high it starts in the
  first cycle after the rise in which no beat 1 of an earlier flit still waits
  at the port. NOP flits still carry ACKs.
* Nothing more is delivered to the TL. A flit already offered or partly
  accepted at ``tl_rx`` is completed, so the TL must take its remaining beat.
  Later flits are discarded. ``phy_rx_ready`` stays high.

The TL then synthesizes its completions.

Receive
-------

The receiver keeps the number of the last good in-order payload flit, R (1023
after a core reset, with no flit yet received), and expects flit E = R+1.
Each received flit is judged when its beat 1 transfers:

.. list-table::
   :header-rows: 1

   * - flit
     - outcome
   * - ``phy_rx_good`` low
     - dropped, counted in ``BAD_FLITS``; a NAK is owed
   * - good NOP (payload flag 0)
     - not delivered; its ACK/NAK is used
   * - good payload, number E, TL receive buffer has room
     - delivered, R becomes E, an ACK is owed
   * - good payload, number E, TL receive buffer full
     - dropped as a gap, a NAK is owed; its ACK/NAK is used
   * - good payload, number S with 1 <= dist(S, E) <= 511
     - a duplicate: dropped, counted in ``DUPLICATES``, an ACK is owed
   * - good payload, any other number (0 included)
     - a gap: dropped, a NAK is owed

A bad flit's DLP is never used. A good flit's ACK/NAK is used whatever its own
verdict. Both beats of a delivered flit reach ``tl_rx`` in order, and both beats
of a dropped flit are discarded, so the TL never sees a duplicate, a gap or
half a flit.

NAK owed. A bad flit or a gap makes one NAK owed, with number R as it stands
when its DLP is filled, unless a NAK has already been sent since the last
in-order delivery, or one is owed, or a NAK flit is filled and still waits for
the PHY. A NAK counts as sent when its DLP is filled, as beat 1 enters the PHY
transmit skid. The NAK goes out in exactly one flit, counted in ``NAKS_SENT``.
Later flits carry an ACK of R until the next in-order delivery, which re-arms
the NAK. An owed NAK is never dropped for an ACK.

ACK owed. An in-order delivery or a duplicate makes an ACK owed. Any flit sent
clears it, since every flit carries the ACK state.

TL receive buffer. A delivered flit goes into a buffer of three beats whose
head is presented at ``tl_rx``. A flit is taken when at most one beat is
waiting at its verdict. With ``tl_rx_ready`` high, every in-order good flit is
delivered, at one flit every two cycles (``rx_cycles_per_flit`` at most 2.0). A
beat that transfers at ``phy_rx`` in cycle 0 as beat 1 of a delivered flit is
presented at ``tl_rx`` no later than cycle 4. While the TL holds
``tl_rx_ready`` low, flits beyond the buffer are dropped as gaps and owe a NAK,
and their ACK/NAK is still used, so the partner's replay timer does not
escalate on a healthy link.

Register ring
-------------

Ring frames
~~~~~~~~~~~

Ring nodes form a chain, one per root port, passing 16-bit words on
``ring_clk``. A frame is two words: a header and a data word, in that order,
each with ``ring_in_valid`` high. Idle cycles may stand between the two words
and between frames. After ``ring_rst_n`` the node expects a header.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - 15..14
     - command: 1 write, 2 read, 3 response, 0 none
   * - 13..8
     - hop count
   * - 7..0
     - register address

The node passes every word on with a latency of exactly two ``ring_clk``
cycles, with ``ring_out_valid`` following ``ring_in_valid``. A write or read
frame with a hop count of zero is for this node. The node performs it and sends
the frame on with the command changed to response. For a read the data word is
replaced by the register's value. For a write it is passed on unchanged. A write
or read frame with a non-zero hop count is passed on with the hop count one
lower. Response frames and command 0 pass unchanged.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x00
     - ``TIMER_LIMIT``
     - RW
     - 0x0800
     - replay timer limit in core cycles; values below 64 are not supported
   * - 0x01
     - ``RETRAIN_LIMIT``
     - RW
     - 0x0003
     - bits 3..0: retrain count that raises link-down; upper bits read 0
   * - 0x02
     - ``SNAPSHOT``
     - RW
     - 0x0000
     - a write of any value takes a snapshot of all counters; bit 0 reads 1
       until the snapshot has arrived; bits 15..1 read 0; a write while bit 0
       reads 1 takes one more snapshot after the one in progress
   * - 0x10
     - ``NAKS_SENT``
     - R
     - 0
     - counters, 16 bits, saturating, as of the last snapshot
   * - 0x11
     - ``NAKS_RECEIVED``
     - R
     - 0
     -
   * - 0x12
     - ``REPLAYS``
     - R
     - 0
     -
   * - 0x13
     - ``TIMER_EXPIRIES``
     - R
     - 0
     -
   * - 0x14
     - ``BAD_FLITS``
     - R
     - 0
     -
   * - 0x15
     - ``DUPLICATES``
     - R
     - 0
     -
   * - 0x16
     - ``RETRAINS``
     - R
     - 0
     -
   * - 0x17
     - ``ACK_ERRORS``
     - R
     - 0
     -

Other addresses read 0 and ignore writes. The counters count in the core
domain and clear on ``rst_n``. Reading them directly would cross clock domains,
so a snapshot copies all eight, as one set, into the ring domain, and reads
return that copy.

Limits. ``TIMER_LIMIT`` and ``RETRAIN_LIMIT`` are held in the ring domain and
copied to the core on every write to either, and once after each reset of
either domain, so the limits in use never depend on the history of writes. A
new limit is in use in the core within 20 core cycles after the ring edge that
takes the data word of its write frame. Two writes to limit registers must lie
at least two ring cycles apart, which the frame format already ensures.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ACK and NAK in one flit
     - one field holds one kind, so a flit carries either; the NAK retires
       through its number and replays
   * - ACK during a replay, at its last beat
     - the retirement takes effect, the replay ends at the next flit boundary
       if nothing is left; no flit is split
   * - NAK during a replay, at its last beat
     - the replay restarts from the new A+1 at the next flit boundary; if the
       last beat has already entered the egress, a new replay starts
   * - SRAM write of a committed beat 1 and the first replay read
     - the write goes first; the read follows in the next cycle
   * - timer expiry and a retiring ACK in one cycle
     - the retirement wins: the timer restarts and no replay starts
   * - timer expiry and a NAK in one cycle
     - one replay starts, counted once in ``REPLAYS``; the expiry is counted
       in ``TIMER_EXPIRIES``
   * - NAK while a retrain is requested or the link is down
     - the retirement takes effect; no replay starts until the link returns
   * - counter increment and a snapshot in one cycle
     - the snapshot holds the value before the increment
   * - ring write of a limit and a replay trigger
     - the trigger is judged against the limit in use in the core that cycle
   * - two counter events in one cycle
     - each counter counts its own event; counters are independent

Final revision: selective replay
--------------------------------

The final revision has the same ports, registers and timing as the base
revision and behaves the same, except for what a received selective NAK does.
In the base revision a selective NAK of K is a NAK of K-1. In the final
revision it retires every flit older than K and sends flit K alone again, then
new flits resume. This section gives the final revision's rules. Where it is
silent, the rules above hold for both revisions.

Remembered flit
~~~~~~~~~~~~~~~

The transmitter remembers the number M of the last flit that a selective NAK
asked for, and whether a send of M has left since (flag L). L is set at the end
of the cycle in which beat 0 of a payload flit numbered M transfers at
``phy_tx``, whichever send carries it (the resend, or a full replay). A
selective NAK processed in that same cycle still sees L low. A send in the cycle
in which a selective NAK sets M, or a repeat clears L, leaves L low. M is
forgotten when flit M retires, when a full replay starts for a NAK, a timer
expiry or the return of the link, when ``phy_sb_link_down`` rises, and on a core
reset. While M is remembered, every flit older than M has retired, so M is
always A+1.

A resend is requested by a selective NAK and waits in a request list of two
entries. It is *pending* until the SRAM read of its beat 0 issues, and
*issued* from then on. An issued resend always sends both beats, whatever
arrives meanwhile, so a flit is never split.

Selective NAK
~~~~~~~~~~~~~

A selective NAK of K in a good flit, with no full replay pending or running,
and the link up with no retrain requested:

.. list-table::
   :header-rows: 1

   * - condition
     - outcome
   * - 1 <= dist(A, K) <= U, and K is not M
     - flits A+1 to K-1 retire (A becomes K-1, and K-1 of 1 is 1023; nothing
       retires when K = A+1), a resend of flit K is requested, M becomes K and
       L is cleared
   * - K = M and L low
     - ignored: the partner sent it before it could see the resend. Nothing
       retires and nothing is counted except in ``NAKS_RECEIVED``
   * - K = M and L high
     - a repeat: a replay trigger exactly as a NAK of A (a full replay from
       A+1 = M, counted in the replay count and ``REPLAYS``, or a retrain at a
       count of 4). M stays, and L is cleared, since that replay sends M first
   * - dist(A, K) = U+1 (one past the newest flit)
     - as in the base revision, a NAK of K-1: every stored flit retires, and a
       full replay starts only if a flit is stored in the same cycle
   * - K = 0, K = A, or any other K
     - ignored, and counted in ``ACK_ERRORS``

A selective NAK of K while a full replay is pending or running:

.. list-table::
   :header-rows: 1

   * - condition
     - outcome
   * - K = M and L low
     - ignored
   * - K = M and L high
     - a repeat: the replay restarts from A+1 as for a NAK of A, counted as a
       trigger; M stays and L is cleared
   * - 1 <= dist(A, K) <= U otherwise
     - flits A+1 to K-1 retire and nothing is counted. If the replay has not
       yet read beat 0 of flit K, it goes on and skips the retired flits at its
       next flit boundary, as after an ACK. If it has, flit K is resent at the
       next flit boundary and the replay then continues where it was. M
       becomes K and L is cleared in both cases
   * - other numbers
     - as in the table above

While ``phy_sb_retrain_req`` is high or ``phy_sb_link_up`` is low, a selective
NAK in the window retires A+1 to K-1 and requests nothing, because the full
replay at the link's return sends every stored flit. After
``phy_sb_link_down`` has risen, a selective NAK requests nothing and the
request list is empty.

Resend
~~~~~~

A resend sends flit K once, with its original number and type and a fresh DLP,
through the same SRAM port and read-ahead queue as a replay. It is not a
replay: it is not counted in ``REPLAYS`` and leaves the replay count and the
retrain count as they are. Any retirement, including one by the selective NAK
itself, clears both counts as in the base revision. So a partner that keeps
naming the same flit without progress still reaches a retrain request: every
copy that arrives after the previous send of the flit has left is a counted
trigger.

While a resend is pending or being read, no new flit starts, no NOP starts, and
``tl_tx_ready`` falls at the next flit boundary of ``tl_tx``, exactly as for a
replay. The replay timer holds while a resend is pending or running and
restarts when the resend's last beat enters the egress merge register, or on
any retirement.

The SRAM port serves, in this order: a committed beat-1 write, the beat-1 read
of a flit whose beat 0 was read, a new read (a resend before a replay at a flit
boundary), and the beat-0 write of a new flit only when no resend or replay is
pending or being read. The slot of a flit that retires after its resend was
issued is therefore never written before the resend's beat-1 read.

From the ``phy_rx`` transfer of the beat that carries a selective NAK of K to
the ``phy_tx`` transfer of beat 0 of flit K, with ``phy_tx_ready`` high, takes 5
or 6 cycles and at most 8 at every phase of a new flit, a NOP and a replay
(7 for a resend inserted into a full replay). A NAK that meets an issued
resend waits for its two beats, which also takes its first replayed beat to 7
cycles. ``nak_replay_cycles`` is the worst over NAKs and selective NAKs.

Requests that meet in the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - NAK while a resend is pending
     - the full replay from the new A+1 supersedes it, the request list clears
       and M is forgotten. An issued resend completes first, and the replay
       starts at the next flit boundary
   * - timer expiry while a resend is pending or running
     - cannot happen, because the timer holds
   * - selective NAK and timer expiry in one cycle
     - if the selective NAK retires a flit, the retirement wins as with an
       ACK: the timer restarts, no replay starts, and the resend is requested.
       If it retires nothing (K = A+1), the expiry's full replay starts and
       sends K first, no resend is requested and M stays forgotten; the expiry
       is counted once in ``TIMER_EXPIRIES`` and ``REPLAYS``
   * - ACK or NAK that retires K while its resend is pending
     - the request is dropped and M is forgotten
   * - ACK or NAK that retires K after its resend was issued
     - the resend completes and M is forgotten
   * - selective NAK of K2 newer than a pending K1
     - K1 retires, so its request is dropped, and K2 is requested
   * - selective NAK of K2 newer than an issued K1
     - K1's resend completes and K2 follows at the next flit boundary from the
       list's second entry
   * - selective NAK of K3 newer than an issued K1 and a pending K2
     - K2 retires and is dropped, and K3 takes the second entry
   * - the same selective NAK in several successive flits
     - copies before the resend's beat 0 has left are ignored, the first copy
       after it is a repeat and starts one full replay, and copies before that
       replay's flit M has left are ignored again
   * - selective NAK of K = A+128 with the window full
     - flits A+1 to A+127 retire and K is resent
   * - a trigger that raises the retrain request while a resend is pending
     - the resend may still be sent; the request list clears and M is
       forgotten when the link returns or link-down rises
   * - link return with a resend pending
     - the request list clears and M is forgotten; one full replay follows as
       in the base revision
   * - link-down with a resend issued
     - its beats follow the base rule for replayed beats: a flit already in the
       egress completes, beats of a flit not yet started are dropped
   * - core reset during a resend
     - everything clears as in the base revision

The partner is assumed to send each NAK and selective NAK once, in one flit, as
our own receiver does. A partner that repeats its NAK state is tolerated as
the table shows, at the cost of one full replay for each copy that arrives
after the previous send has left.

Resets
------

The core is in reset from the first rising edge of ``clk`` at which ``rst_n``
is sampled low, until the first edge at which it is sampled high. In every
cycle that follows an edge where ``rst_n`` was sampled low, ``tl_tx_ready``,
``phy_rx_ready``, ``phy_tx_valid`` and ``tl_rx_valid`` are low, so no port
transfers while the logic behind it is in reset. In the first cycle after the
edge at which ``rst_n`` is sampled high, ``tl_tx_ready`` and ``phy_rx_ready``
are high and a transfer in that cycle is accepted. A beat that transfers at the
edge at which ``rst_n`` is first sampled low is lost.

A core reset alone clears the whole core domain: the sequence numbers (next
transmit 1, A and R 1023), the replay buffer contents, which are abandoned, the
replay timer and counts, ``phy_sb_retrain_req``, ``phy_sb_link_down``, the owed
ACK and NAK, and the counters. The ring keeps its registers and its last
snapshot. The core loads the limits from the ring within 20 cycles after the
reset ends.

Flits cut by a reset. A reset withdraws ``phy_tx_valid`` and ``tl_rx_valid`` at
once, even after beat 0. A sink that has taken beat 0 of a flit and then sees
valid withdrawn by the reset must discard that beat 0. After a reset the block
sends beat 0 of a new flit first. Flits are always two beats, so after a
reset the ingress and the receive checker discard the first beat they accept
only if its ``*_last`` is high (the tail of a flit cut by the reset). A first
beat with ``*_last`` low is beat 0 of a new flit and is kept. In general, a
beat with ``*_last`` high where beat 0 is expected is discarded, and a beat with
``*_last`` low where beat 1 is expected ends the flit before it, which is
discarded, and starts a new one. A flit discarded for framing at ``phy_rx`` is
not counted and owes no NAK.

A ring reset alone returns ``TIMER_LIMIT``, ``RETRAIN_LIMIT`` and the snapshot
copy to their reset values, drops any frame in flight, and sends the default
limits to the core once, so the core uses them within 20 core cycles after the
ring reset ends. ``ring_out_valid`` is low during a ring reset. The core keeps
running, and its counters keep their values.

A snapshot cut by a reset of either domain ends. ``SNAPSHOT`` bit 0 reads 0
within 10 ring cycles after both resets have ended, and the next snapshot
returns correct values. The copy returned by the cut snapshot is undefined.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it must cover
   * - ``rst_n``
     - 4 ``clk`` cycles
     - the registered reset copies and the core side of both ring handshakes
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - the ring's synchronizers and the core's answer to a withdrawn request
       (at most 6 core cycles), seen back in the ring domain

Both resets may be asserted together, and either may start or end in any
cycle of the other clock.

The ring handshakes hold for any ``clk`` period from 941 ps to 2 ns against the
4 ns ``ring_clk``.

Scan
----

In functional mode ``scan_en`` is low. With ``scan_en`` high every flop shifts
along one of 40 chains from ``scan_in[i]`` to ``scan_out[i]``, at most 450
flops each, with both clocks at 10 ns. Chains 0 to 37 hold ``clk`` flops and
chains 38 and 39 hold ``ring_clk`` flops. The chain order is given by the
layout and listed in the build.
