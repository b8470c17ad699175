Culantro-RPL specification
==========================

Culantro-RPL is the flit-mode replay and ACK/NAK engine of one PCIe 6.0 x16
root port. On transmit it numbers each payload flit from the transaction layer
(TL), keeps it in a replay buffer of eight SRAMs until the link partner
acknowledges it, fills in the DLP bytes and sends it to the logical PHY. On
receive it checks sequence numbers, drops duplicates and bad flits, raises NAKs,
hands good in-order payload flits to the TL and passes the partner's ACK/NAK
numbers to replay control. A register ring on its own clock carries the limits
and error counters.

The block is one flat partition in ASAP7, closed at 1.0625 GHz (941 ps). The
processor places eight identical copies, one per x16 root port. The behaviour
at the ports and registers, which the testbench checks, is in the Culantro-RPL
interface document. This document explains how the block does it and why it is
sized as it is.

Two revisions come from this repository. The base revision has full go-back
replay. The final revision adds selective replay inside the base's outline,
pins, macro placement and power grid.

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top module and sign-off level
     - ``culantro_rpl``
   * - sign-off configurations
     - ``signoff/culantro_rpl.toml`` (base) including
       ``signoff/culantro_rpl.limits.toml``, and ``signoff/culantro_rpl_final.toml``
       (final) including ``signoff/culantro_rpl_final.limits.toml``, which holds
       the same limits
   * - core clock
     - ``clk``, 941 ps in ``func``, 10 ns in ``shift``
   * - ring clock
     - ``ring_clk``, 4 ns in ``func``, 10 ns in ``shift``, asynchronous to ``clk``
   * - resets (synchronous, active low)
     - ``rst_n`` (core), ``ring_rst_n`` (ring)
   * - modes
     - ``func``, ``shift``
   * - sizing parameter
     - ``READ_AHEAD_BEATS``, 2 or 3
   * - final revision sources
     - the frozen RTL and testbench with ``eco/final/rtl.patch`` and
       ``eco/final/tb.patch`` applied, under ``build/final`` (``make REVISION=final``)

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - job
   * - ``rpl_ingress``
     - TL transmit skid buffer, stamp stage with the next sequence number,
       replay-buffer write
   * - ``rpl_replay_buffer``
     - eight ``rpl_sram`` wrappers around ``fakeram_256x128``; one 1,024-bit beat
       is spread over the eight macros, 128 bits each
   * - ``rpl_read_path``
     - replay read pointer, SRAM read issue, read-ahead queue of
       ``READ_AHEAD_BEATS`` beats in flops
   * - ``rpl_egress``
     - merge of replayed, new and NOP flits, DLP fill, PHY transmit skid buffer
   * - ``rpl_rx_check``
     - PHY receive register, beat-0 hold, sequence check, duplicate drop, NAK
       raise, ACK/NAK extraction, TL receive buffer
   * - ``rpl_replay_ctrl``
     - sequence space, retire pointer, replay timer, replay and retrain counts,
       retrain request and link-down
   * - ``rpl_ring_node``
     - register ring node on ``ring_clk``, limits and error counters, and both
       clock-domain crossings
   * - ``rpl_sync``, ``rpl_clock_gate``
     - two-flop synchronizer and clock-gate wrappers

Clocking and reset
------------------

``clk`` enters at the centre of the south edge, beside the PHY sideband pins,
where a balanced tree has the shortest reach to both ends of the 300 um core.
``ring_clk`` enters on the west edge and clocks only the ring node. The two are
asynchronous. Every crossing goes through ``rpl_sync`` and is bounded by
``set_max_delay`` of one core period with ``-ignore_clock_latency``.

Both resets are synchronous. ``rst_n`` is registered once inside each unit, so
each port group has its own copy near its pins, and every core flop resets from
a copy. Each ready output is its skid's registered ready ANDed with the
registered reset. The block therefore stops accepting transfers in the first
cycle of reset, before any state is cleared, and is ready in the first cycle
after the reset ends. The minimum lengths (4 ``clk`` cycles for ``rst_n``, 4
``ring_clk`` cycles for ``ring_rst_n``) follow from the crossings: a ring reset
withdraws the snapshot request, and the core's answer (two synchronizer stages,
one compare, one toggle, at most 6 core cycles or 5.6 ns) must be back at the
ring's synchronizer input before the ring leaves reset. Four ring cycles give
16 ns.

Input boundary
--------------

Every input except the two clocks enters through one buffer beside its pin, which drives the input's
logic (Floorplan, section Boundary buffers). The pin's net then holds a few femtofarads of wire, so
that a timing model of the block holds at the port. A bus bit drives a BUFx4f, or a BUFx8 where its
logic lies beyond an SRAM column. On the slow paths read in runs r43b to r43h the buffer cost 25 to
46 ps, out of budgets of several hundred. The hold delay that an input needs at the fast corner
(about 25 ps, see Size) is built behind the buffer.

A control input that fans out to three gates or more in the synthesized netlist gets a BUFx12f in
place of a bus bit's buffer, which drives those gates at once, so that the input gains no stage
(``phy_tx_ready`` lost 42 ps to a BUFx4f placed beside its pin in run r39d). ``scan_en`` drives the
buffer tree that the repair builds behind its BUFx12f. The other control inputs drive one or two
gates, as a bus bit does.

Setup slack of each control input at SS in the base of release 1.2 (run r47, ``flow/input_slack.tcl``:
OpenSTA on the routed netlist with sign-off's SS extraction and the functional constraints, the worst
path from each input; on the block's worst path, from ``scan_in[32]``, it reads 30.6 ps where
sign-off reads 31.4 ps):

===================  =====  ===================  ===========
input                loads  boundary buffer      setup slack
===================  =====  ===================  ===========
``phy_tx_ready``     3      BUFx12f_ASAP7_75t_L  52.2 ps
``tl_rx_ready``      4      BUFx12f_ASAP7_75t_L  119.0 ps
``tl_tx_last``       8      BUFx12f_ASAP7_75t_L  122.7 ps
``rst_n``            8      BUFx12f_ASAP7_75t_L  112.5 ps
``tl_tx_valid``      1      BUFx8_ASAP7_75t_R    43.2 ps
``phy_rx_valid``     2      BUFx4f_ASAP7_75t_R   47.1 ps
``phy_rx_last``      2      BUFx4f_ASAP7_75t_R   160.8 ps
``phy_rx_good``      2      BUFx4f_ASAP7_75t_R   160.4 ps
``phy_sb_link_up``   1      BUFx8_ASAP7_75t_R    206.9 ps
``tl_tx_type[0]``    1      BUFx4f_ASAP7_75t_R   254.8 ps
``ring_rst_n``       2      BUFx4f_ASAP7_75t_R   1,310.1 ps
``ring_in_valid``    1      BUFx4f_ASAP7_75t_R   1,996.7 ps
===================  =====  ===================  ===========

In the final revision of run r47 (the same layout as r45's) the worst setup path of the block starts
at ``phy_tx_ready`` and runs through its BUFx12f to ``u_egress.spare_last``, at +15.6 ps.

Transmit pipeline
-----------------

A beat moves one stage a cycle. With ``phy_tx_ready`` high and no replay:

.. list-table::
   :header-rows: 1

   * - cycle
     - beat 0 of flit F
     - beat 1 of flit F
   * - 0
     - transfers at ``tl_tx``
     -
   * - 1
     - ingress skid
     - transfers at ``tl_tx``
   * - 2
     - stamp stage, SRAM write of {slot, 0}
     - ingress skid
   * - 3
     - egress merge register
     - stamp stage, SRAM write of {slot, 1}
   * - 4
     - PHY transmit register, at the port
     - egress merge register
   * - 5
     -
     - at the port, DLP filled

The stamp stage holds beat 0 until beat 1 is in the skid behind it, so a flit
enters the egress whole and its two beats leave in consecutive cycles. In
sustained traffic this costs nothing, because beat 1 reaches the skid while
beat 0 is in the stamp stage. The latency is 4 cycles against the limit of 5.

The one exception is an owed NOP. The egress may start a NOP while the ingress
holds only beat 0, because a flit that lacks beat 1 cannot carry the ACK itself
and must not delay it. The NOP then takes the merge register for two cycles
and the new flit follows, 5 cycles after its beat 0 transferred. A flit that
holds both beats, has a free slot and no replay ahead of it always wins over
an owed NOP, so the NOP never adds more than one flit time.

The ingress skid keeps a valid bit per entry, and the window-full flag is a
register with its own next-state logic, so neither the skid's ready nor the
SRAM enable sees an adder or a sequence compare. ``tl_tx_ready`` falls only at
a flit boundary, and there also for a cycle or two while a whole flit waits
that may not start next cycle (a NAK arriving, a timer expiry, the link
returning, the window one slot from full, the PHY skid full or a NOP in the
merge register). The one exception is the flit after a framing error at
``tl_tx`` (interface document, section "Full replay"). So a flit whose beat 0
has been taken always gets its beat 1 in, and waits whole.

We keep no spare transport stage between the merge register and the port,
since with the NOP case the bench's worst case already reads 5.

Receive pipeline
----------------

``phy_rx_ready`` is the registered reset alone, because the link cannot be held
back. The verdict on a flit (good flag, sequence number, payload flag) is only
known with beat 1, so beat 0 waits one stage in the beat-0 hold register. Then
both beats go to the TL receive buffer in order, or both are dropped.

.. list-table::
   :header-rows: 1

   * - cycle
     - beat 0
     - beat 1
   * - 0
     - input register
     - transfers at ``phy_rx``
   * - 1
     - beat-0 hold; verdict, written to the TL buffer
     - input register; DLP decoded, ACK-retire loop
   * - 2
     - at ``tl_rx``
     - written to the TL buffer
   * - 3
     -
     - at ``tl_rx``

The TL receive buffer holds three beats and its head drives ``tl_rx_*`` from
flops. A flit is taken when at most one beat is waiting at its verdict. With
``tl_rx_ready`` high the buffer never holds more than one beat at a verdict,
so no flit is dropped for space and the rate is one flit every two cycles. We
chose three entries over two so that the verdict reads only registered state
and ``tl_rx_ready`` (376 ps into the cycle) reaches no enable.

NAK to replay
-------------

With ``phy_tx_ready`` high, the worst case is a NAK that arrives just after a
new flit has started:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 0
     - the beat carrying the NAK transfers at ``phy_rx``
   * - 1
     - DLP decode and window compare; retire pointer and replay read pointer
       updated at the end of the cycle (the ACK-retire loop)
   * - 2
     - replay flag set; the stamp stage launches no new flit; a beat 1 already
       committed writes the SRAM
   * - 3
     - first replay read issued
   * - 4
     - read data (240 ps after the edge, with the 10% derate on the macro's
       typical-only view) bypass the read-ahead queue into the merge register
   * - 5
     - replayed beat in the merge register
   * - 6
     - replayed beat at ``phy_tx``

That is 6 of the 8 allowed cycles. It holds only because a new beat 0 waits
in the ingress skid while a replay is pending or running. The pipeline model
showed that a beat 0 taken into the stamp stage in cycle 3 would write the
SRAM before the first read and make it 7. No NOP starts while a replay read is
pending, so a NOP can only be one that started before cycle 2, and it has
left the merge register by cycle 5. A NAK during a replay waits for the flit
boundary of the replayed flit in progress. Its beat 1 is already in the queue
or in flight, so the restart costs at most one more cycle, 7 in all.

Replay buffer and read path
---------------------------

The buffer holds 128 flits: 256 beats of 1,024 bits over eight 256x128
single-port macros. The macro address is {slot, beat}, where the 7-bit slot
index advances with each stored flit and travels with the sequence numbers.
Slots are separate from sequence numbers because numbers run 1 to 1023 and
wrap to 1, so a number modulo 128 would make flit 1 overwrite flit 897 in a
full window. Beat 1 stores bytes 128 to 235 and the flit type, and the DLP is
regenerated on every send.

The port is written one beat a cycle in normal operation and read one beat a
cycle during a replay. New flits stop while a replay is pending, so the two
never compete except for one committed beat 1, which writes first.

The read path issues a read only while queue entries plus reads in flight are
below ``READ_AHEAD_BEATS``. A read issued in cycle t has its data in cycle
t+1, which goes straight to the merge register when it can take it and into
the queue otherwise. In a steady replay the merge register takes a beat every
cycle, so at each issue decision one read is in flight and the queue is empty:
1 < 2, and a read issues every cycle with ``READ_AHEAD_BEATS`` = 2 as with 3.
When the PHY transmit skid stalls the merge register, the reads already in
flight land in the queue, which needs exactly ``READ_AHEAD_BEATS`` entries.
With 3, one more beat is ready when the stall ends, which hides the one-cycle
restart of the issue. The testbench measures both values.

Replay control
--------------

Replay control keeps the last acknowledged number A, the next number to
assign, the stored count U (0 to 128) and the slots that go with them. Window
distances are taken modulo 1023. The rules for ACK, NAK, selective NAK,
repeats and ignored numbers are the interface document's ACK/NAK table. The
ACK-retire loop decodes the DLP from the receive input register, compares the
number with the window, and updates A, the retire slot, U and the replay read
pointer, all in one cycle. The timer, replay count, retrain count, retrain
handshake and link-down follow the interface document, section "Replay
timer, retraining and link-down".

Four full replays are sent without progress before the first retrain request,
and each retrain round after the link returns again allows four. A retrain
count that reaches ``RETRAIN_LIMIT`` raises ``phy_sb_link_down`` in place of the
request.

Register ring and crossings
---------------------------

The ring node passes 16-bit words with a latency of two ring cycles and acts on
frames whose hop count is zero, so no node needs an identity strap. It holds
``TIMER_LIMIT`` and ``RETRAIN_LIMIT`` in the ring domain. Eight 16-bit saturating
counters count in the core domain.

Limits cross to the core as held data qualified by a synchronized toggle. The
ring toggles on every write to a limit and once after ``ring_rst_n``. The core
loads both limits on each toggle it sees and once after ``rst_n``, as soon as
its synchronizer has filled. So the limits in use never depend on how many
writes came before a reset of either domain, which a toggle alone would get
wrong after an even number of writes.

The limit crossing bounds the ``clk`` period T to 941 ps to 2 ns against the
4 ns ``ring_clk``. Two limit writes lie at least two ring cycles, 8 ns, apart.
The core loads the limits at most three core periods plus the crossing's 941 ps
maximum delay after a toggle flip, and that load must land before a second
write can change the held data: 3T + 941 ps < 8 ns, or T < 2.35 ns. Two flips
8 ns apart must also have a core edge between them, or the core sees no change,
which that bound already ensures. 2 ns leaves about 1 ns of the 8 ns as margin.

Counters cross the other way through a request and acknowledge handshake. A
write to ``SNAPSHOT`` toggles the request. The core copies all counters into a
held snapshot and toggles its acknowledge. When the synchronized acknowledge
equals the request, the ring loads its shadow copy from the held snapshot and
clears the busy bit. The ring's request toggle resets to zero. The core's
request synchronizer and its acknowledge flop are the only core flops without
a reset: with a reset on the acknowledge, a snapshot started just after a core
reset returned stale counters in a run with ``clk`` at 4.7 ns, because the ring
could see request and acknowledge equal before the core had answered. Without
it the two sides settle after a reset of either one.

Test and clock gating
---------------------

Every flop is scanned. The core domain carries 38 chains on ``clk`` of at most
450 flops (a budget of 17,100), and the ring domain has two chains on
``ring_clk``, so no chain mixes clocks. Scan flops are swapped in after the
floorplan, chains are stitched by location after a first global placement,
and they are ordered along the clock tree once it is built.

Registers with an enable (skid entries, stamp stage, merge register, queue
entries, beat-0 hold, TL receive buffer) are gated through ``rpl_clock_gate``,
one kit ICG cell (ICGx2) per 128-bit slice, with the test enable on
``scan_en``. In ``shift`` mode ``scan_en`` is held at 1 and both clocks are timed
at 10 ns.

Port timing budgets
-------------------

Port budgets count from the mean clock arrival at the registers. Every flit
port is registered on both sides, so an input path is the port's budget plus
wire to the first flop, and an output path is clock to output of the port flop
plus wire.

.. list-table::
   :header-rows: 1

   * - interface
     - budget
     - left in the 941 ps cycle, less 28 ps uncertainty
   * - TL transmit in, TL receive out
     - 376 ps
     - 537 ps
   * - PHY receive in, PHY transmit out
     - 470 ps
     - 443 ps
   * - PHY sideband
     - 420 ps
     - 493 ps
   * - ring in and out (``ring_clk``)
     - 1,800 ps
     - 2,172 ps of 4 ns

The readies are the one exception to a pure flop: each is a flop ANDed with the
registered reset.

Size
----

The first synthesis of the full design (``make synth``, 941 ps, slow corner)
counts 32,783 cells and 15,143 flops at ``READ_AHEAD_BEATS`` = 3, against the
plan's bottom-up estimate of about 25,000 cells and 15,300 flops.

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - plan
   * - ``rpl_ingress`` (TL skid, stamp stage)
     - 3,092
     - 3,100
   * - ``rpl_read_path`` (queue of 3 beats)
     - 3,146
     - 3,100
   * - ``rpl_egress`` (merge, PHY skid)
     - 3,148
     - 3,100
   * - ``rpl_rx_check`` (input, hold, TL buffer of 3)
     - 5,163
     - 5,150
   * - ``rpl_replay_ctrl`` and ``rpl_ring_node``
     - 578
     - 800

The flop count is where the plan put it. The cell count is higher because
the only scan-ready flops of the kit have an inverted output, and synthesis
keeps each register's stored polarity, which costs about 9,400 inverters.
The standard-cell area is 5,989 um2, or 7,092 um2 with every flop counted as
its scan twin, close to the plan's 7,050 um2.

``READ_AHEAD_BEATS`` = 2 gives 30,836 cells and 14,095 flops. The placed and
routed block at 3 holds about 42,000 cells, and 2 would take it about 2,000
further, so we keep 3. Throughput and the replay bound are the same at both
values, as the testbench measures.

The plan's 48,000 placed cells was an estimate. The routed blocks of release
1.2 (run r47, ``make cell-breakdown``) hold 42,744 cells in the base and 42,604
in the final revision, against 40,168 and 41,139 in release 1.1 (run r42) and
44,586 and 44,654 in release 1.0 (run r37). Release 1.2 adds a boundary buffer
at each of the 2,118 inputs other than the clocks (section Input boundary), a
kind of its own below; the port hold buffers, which they were meant to take
over, did not fall, because a boundary buffer adds too little delay at the fast
corner. Release 1.0 stitched the scan chains by location alone and so spent
3,332 and 3,798 hold buffers on shift links, and its hold repair padded ends
that already met the margin.

.. list-table::
   :header-rows: 1

   * - kind
     - base
     - final
   * - logic from synthesis
     - 16,859
     - 16,899
   * - logic rebuilt by repair
     - 219
     - 182
   * - flops
     - 15,143
     - 15,212
   * - clock gates
     - 106
     - 106
   * - clock tree buffers (with the SRAM clock buffers)
     - 762
     - 983
   * - hold buffers
     - 2,764
     - 2,221
   * - repair buffers
     - 4,729
     - 4,840
   * - boundary buffers (BUFx4f, BUFx8, BUFx12f)
     - 2,118 (1,475, 636, 7)
     - 2,118 (1,374, 737, 7)
   * - port and scan-out buffers
     - 44
     - 43
   * - placed cells
     - 42,744
     - 42,604

The hold buffers sit mostly at the ports, in the two streets next to the
transmit and receive pins.

.. list-table::
   :header-rows: 1

   * - hold buffers
     - base
     - final
   * - on input paths (street 1, street 4)
     - 1,992 (571, 1,067)
     - 1,888 (434, 1,127)
   * - on functional paths
     - 681
     - 273
   * - on shift links
     - 91
     - 60

An input needs about 25 ps between its pin and its register at the fast
corner, because its hold check launches at the mean clock arrival with a
minimum input delay of 0 and captures at the register's late clock, with 8 ps
of uncertainty and the 5 ps repair margin. Most functional hold buffers of the
base sit on the read data of SRAMs 0 and 1 (488 in street 1): no clock branch
gives those SRAMs both 52 ps of lead and 55 ps of read hold slack at the tree,
so they keep the branch with the most lead, 61.1 and 59.6 ps at the fast
corner, with 19.6 and 22.5 ps of read hold slack before repair (Floorplan,
section Clock tree). In release 1.1 the final revision's root-tapped branches
put 637 hold buffers on the read data; its SRAMs now lead their registers by
54.0 ps at least.

Outline
-------

The outline is set from the measured base netlist at 44% utilization and
3.5:1, as the floorplan document derives: a core of 309.744 by 88.290 um
(27,348 um2) in a die of 311.904 by 92.070 um. Both revisions keep it, with
its pins, macro places and power grid.

RTL freeze
----------

The base revision's RTL is frozen at commit ``fdbf009``, the last commit that
changes ``rtl/``. The first whole sign-off run (run r23 in the run table) called
for no RTL change: its rtl and equiv checks prove the routed netlist equal to
this RTL, and every functional check passed. From here on an RTL change needs a
reason from a report, a review or a failing test. CI runs coverage and mutants
on every landing.

The outline that 44% utilization of the measured base netlist gives is a core
of 309.744 by 88.290 um (27,348 um2: 11,236 um2 of SRAMs plus 7,092 um2 of
cells with scan flops divided by 0.44, at 3.51:1), in a die of 311.904 by
92.070 um, as the floorplan document derives.

Final revision
--------------

The final revision adds selective replay. Its RTL is the frozen RTL with
``eco/final/rtl.patch`` applied, and its testbench the frozen testbench with
``eco/final/tb.patch``. ``make REVISION=final`` copies both to ``build/final``,
applies the patches and runs every stage there, from the same scripts. The
rules at the ports are in the interface document, section "Final revision:
selective replay".

Structure
~~~~~~~~~

Three units change and one is added. Replay control keeps the remembered
number M of the last selective NAK that asked for a resend, its valid flag, and
the flag L that a send of M has left. The read path gets a second read
pointer and a request list of two entries (``rpl_resend_list``), each holding a
number and a slot. The egress carries the number of each beat through the PHY
transmit skid, so that replay control sees beat 0 of M leave at ``phy_tx``.

A pending request is always for flit A+1, because the selective NAK that made
it retired every older flit. A newer selective NAK retires that flit in turn,
so the list never holds more than the resend being read and one request behind
it. The second read pointer is the list head's slot and a beat flop. At a flit
boundary the read path serves the head first, both beats, and then returns to
the full replay where it was. When the full replay is about to read flit A+1
anyway (a restart is pending, or its pointer jumps to A+1 or already points
there), the request is dropped and the replay sends the flit. Resent beats use
the SRAM read port, the credit rule and the read-ahead queue of a replay and
reach the egress as replayed beats, so the 1,024-bit egress select keeps its
sources and its control terms. A valid list head counts as replay activity,
which makes the ingress, the NOP rule and the replay timer treat a resend like
a replay with no further change.

The ACK-retire loop gains one 10-bit equality between the received number and
the register M, in parallel with the base's compares, and three terms behind
it: a known selective NAK (ignored), a repeat (one more input to the replay
trigger) and a new one (the resend request). Every bound still comes from a
register, so the loop stays in one cycle. The request and the clear of the
list follow the trigger by two gate levels, like the base's replay count.

From a selective NAK at ``phy_rx`` to the resent beat 0 at ``phy_tx`` takes the
NAK's path: the loop in cycle 1, the first read in cycle 3 (2 behind a
committed beat-1 write), the merge register in cycle 5 and the port in cycle
6. A resend inserted into a full replay waits for the replayed flit in progress,
which adds at most one cycle.

Size
~~~~

The final RTL adds 69 flops: 12 in replay control (M, its flag and L), 36 in
the request list, one beat flop in the read path and 20 for the beat numbers in
the transmit skid. Synthesis (``make REVISION=final synth``) gives 32,834 cells
and 15,212 flops, against 32,783 and 15,143 for the base, and 6,028.2 um2 of
standard cells against 5,988.7 um2. The requirements' 8% was an estimate: the
added logic is small next to the 1,024-bit datapaths, which do not change.
