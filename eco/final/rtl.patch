diff -ruN a/rtl/culantro_rpl.sv b/rtl/culantro_rpl.sv
--- a/rtl/culantro_rpl.sv
+++ b/rtl/culantro_rpl.sv
@@ -59,6 +59,14 @@
   logic                        launch_risk;
   logic                        store;
 
+  // selective resend
+  logic                        resend_request;
+  logic [SEQ_WIDTH-1:0]        resend_seq;
+  logic [SLOT_WIDTH-1:0]       resend_slot;
+  logic                        resend_clear;
+  logic                        sent_first;
+  logic [SEQ_WIDTH-1:0]        sent_seq;
+
   // received ACK/NAK and ACK state
   logic                        use_ack;
   logic                        use_nak;
@@ -156,6 +164,10 @@
     .rst_n             (rst_n),
     .scan_en           (scan_en),
     .replay_start      (replay_start),
+    .resend_request    (resend_request),
+    .resend_seq        (resend_seq),
+    .resend_slot       (resend_slot),
+    .resend_clear      (resend_clear),
     .link_down         (link_down),
     .retire_seq        (retire_seq),
     .retire_slot       (retire_slot),
@@ -200,6 +212,8 @@
     .full              (full),
     .full_predict      (full_predict),
     .link_down         (link_down),
+    .sent_first        (sent_first),
+    .sent_seq          (sent_seq),
     .replay_busy       (replay_busy),
     .flight_last       (flight_last),
     .flight_seq        (flight_seq),
@@ -272,6 +286,12 @@
     .link_down          (link_down),
     .replay_start       (replay_start),
     .launch_risk        (launch_risk),
+    .sent_first         (sent_first),
+    .sent_seq           (sent_seq),
+    .resend_request     (resend_request),
+    .resend_seq         (resend_seq),
+    .resend_slot        (resend_slot),
+    .resend_clear       (resend_clear),
     .timer_limit        (timer_limit),
     .retrain_limit      (retrain_limit),
     .replay_event       (count_events[2]),
diff -ruN a/rtl/rpl_egress.sv b/rtl/rpl_egress.sv
--- a/rtl/rpl_egress.sv
+++ b/rtl/rpl_egress.sv
@@ -1,9 +1,9 @@
 // Egress: merge of new, replayed and NOP beats, DLP fill and the PHY transmit skid.
 // The merge register takes one beat a cycle from the stamp stage, a read-ahead queue entry or
-// the SRAM output. We choose its source one cycle ahead from the next state of those units and
-// hold it in per-slice select copies, so within the cycle only the load enable is qualified. A
-// flit that has started is always finished from the same source, and beat 1 gets its DLP with
-// the newest ACK state as it moves into the transmit skid.
+// the SRAM output, and a selective resend arrives through the queue like any replayed beat. We
+// choose the source one cycle ahead and hold it in per-slice select copies, so within the cycle
+// only the load enable is qualified. A started flit is finished from the same source, beat 1 gets
+// its DLP with the newest ACK state, and the number of each beat follows it to phy_tx.
 module rpl_egress
   import rpl_pkg::*;
 #(
@@ -33,6 +33,8 @@
   input  logic                        full,
   input  logic                        full_predict,
   input  logic                        link_down,
+  output logic                        sent_first,
+  output logic [SEQ_WIDTH-1:0]        sent_seq,
 
   // read path
   input  logic                        replay_busy,
@@ -85,9 +87,11 @@
   // transmit skid
   logic                        main_valid;
   logic                        main_last;
+  logic [SEQ_WIDTH-1:0]        main_seq;
   logic [BEAT_WIDTH-1:0]       main_data;
   logic                        spare_valid;
   logic                        spare_last;
+  logic [SEQ_WIDTH-1:0]        spare_seq;
   logic [BEAT_WIDTH-1:0]       spare_data;
   logic [BEAT_WIDTH-1:0]       main_input;
   logic [SLICES-1:0]           spare_copy;
@@ -325,6 +329,16 @@
     end
   end
 
+  // beat numbers, zero for a NOP
+  always_ff @(posedge clk) begin
+    if (main_load) begin
+      main_seq <= spare_valid ? spare_seq : merge_seq;
+    end
+    if (spare_load) begin
+      spare_seq <= merge_seq;
+    end
+  end
+
   for (genvar slice = 0; slice < SLICES; slice++) begin : g_skid
     localparam int LOW = slice * SLICE_WIDTH;
 
@@ -360,6 +374,10 @@
   assign phy_tx_last  = main_last;
   assign phy_tx_data  = main_data;
 
+  // beat 0 leaving at phy_tx, for the resend bookkeeping
+  assign sent_first = phy_tx_valid && phy_tx_ready && !main_last;
+  assign sent_seq   = main_seq;
+
   // counter event
   always_ff @(posedge clk) begin
     if (!rst_q) begin
diff -ruN a/rtl/rpl_read_path.sv b/rtl/rpl_read_path.sv
--- a/rtl/rpl_read_path.sv
+++ b/rtl/rpl_read_path.sv
@@ -1,8 +1,9 @@
-// Replay read path: read pointer, SRAM read issue and the read-ahead queue.
-// A replay (re)start or an ACK that retires the pointed flit moves the pointer to retire_seq,
-// but only between the two reads of a flit, so the egress always gets beat 1 after beat 0.
-// A read issues while queue entries plus the read in flight stay below READ_AHEAD_BEATS, and
-// the egress may take the SRAM output straight from the macro when the queue is empty.
+// Replay read path: the full-replay pointer, the resend pointer, SRAM read issue and the
+// read-ahead queue. A replay (re)start or an ACK that retires the pointed flit moves the replay
+// pointer to retire_seq, and at a flit boundary a pending selective resend is read first, with
+// both its beats before the replay goes on, so the egress always gets beat 1 after beat 0.
+// Reads of both pointers share the SRAM port, the read-ahead queue and its READ_AHEAD_BEATS
+// credit, and the egress may take the SRAM output straight from the macro.
 module rpl_read_path
   import rpl_pkg::*;
 #(
@@ -14,6 +15,10 @@
 
   // replay control
   input  logic                     replay_start,
+  input  logic                     resend_request,
+  input  logic [SEQ_WIDTH-1:0]     resend_seq,
+  input  logic [SLOT_WIDTH-1:0]    resend_slot,
+  input  logic                     resend_clear,
   input  logic                     link_down,
   input  logic [SEQ_WIDTH-1:0]     retire_seq,
   input  logic [SLOT_WIDTH-1:0]    retire_slot,
@@ -54,6 +59,12 @@
   logic [SLOT_WIDTH-1:0]       pointer_slot;
   logic                        pointer_beat;
 
+  // resend pointer: number and slot of the list head, and the beat to read
+  logic                        resend_beat;
+  logic                        list_head_valid;
+  logic [SEQ_WIDTH-1:0]        list_head_seq;
+  logic [SLOT_WIDTH-1:0]       list_head_slot;
+
   // queue state, one-hot pointers
   logic [COUNT_WIDTH-1:0]      queue_count;
   logic [READ_AHEAD_BEATS-1:0] queue_head;
@@ -63,7 +74,16 @@
   logic                        pointer_above;
   logic                        pointer_below;
   logic                        pointer_inside;
+  logic                        pointer_at_retire;
   logic                        boundary;
+  logic                        list_head_pending;
+  logic                        replay_covers;
+  logic                        resend_drop;
+  logic                        resend_turn;
+  logic                        replay_read;
+  logic                        read_beat;
+  logic                        resend_issued;
+  logic                        resend_done;
   logic                        jump;
   logic [SEQ_WIDTH-1:0]        issue_seq;
   logic [SLOT_WIDTH-1:0]       issue_slot;
@@ -84,25 +104,37 @@
   end
 
   // pointer against the live window
-  assign window_plain   = (retire_seq <= next_seq);
-  assign pointer_above  = (pointer_seq >= retire_seq);
-  assign pointer_below  = (pointer_seq <= next_seq);
-  assign pointer_inside = window_plain ? (pointer_above && pointer_below) : (pointer_above || pointer_below);
+  assign window_plain      = (retire_seq <= next_seq);
+  assign pointer_above     = (pointer_seq >= retire_seq);
+  assign pointer_below     = (pointer_seq <= next_seq);
+  assign pointer_inside    = window_plain ? (pointer_above && pointer_below) : (pointer_above || pointer_below);
+  assign pointer_at_retire = (pointer_seq == retire_seq);
 
   // jumps only between flits
-  assign boundary   = !pointer_beat;
+  assign boundary   = !pointer_beat && !resend_beat;
   assign jump       = boundary && (pending || !pointer_inside);
   assign issue_seq  = jump ? retire_seq : pointer_seq;
   assign issue_slot = jump ? retire_slot : pointer_slot;
 
+  // Resend arbitration at a flit boundary. A pending resend is always of flit A+1 (retire_seq).
+  // When the full replay is about to read that flit anyway (a restart is pending, or the
+  // pointer will jump to retire_seq or already points at it), the request is dropped and the
+  // replay simply goes on. Otherwise the resend's two reads go first.
+  assign list_head_pending = list_head_valid && !resend_beat;
+  assign replay_covers     = pending || (active && (!pointer_inside || pointer_at_retire));
+  assign resend_drop       = boundary && list_head_pending && replay_covers;
+  assign resend_turn       = resend_beat || (boundary && list_head_pending && !replay_covers);
+
   // Read issue. A jump reads from retire_seq, which has a flit left unless the window is empty,
   // so next_seq meets no compare behind the issue_seq select.
   assign running      = pending || active;
   assign flit_left    = jump ? !empty : (pointer_seq != next_seq);
   assign stop         = link_down && boundary;
   assign credit       = ((COUNT_WIDTH + 1)'(queue_count) + (COUNT_WIDTH + 1)'(flight_valid)) < (COUNT_WIDTH + 1)'(READ_AHEAD_BEATS);
-  assign read_issue   = !stop && credit && !write_pending && (pointer_beat || (running && flit_left));
-  assign read_address = {issue_slot, pointer_beat};
+  assign read_issue   = !stop && credit && !write_pending && (resend_turn || pointer_beat || (running && flit_left));
+  assign replay_read  = read_issue && !resend_turn;
+  assign read_beat    = pointer_beat || resend_beat;
+  assign read_address = resend_turn ? {list_head_slot, resend_beat} : {issue_slot, pointer_beat};
 
   always_ff @(posedge clk) begin
     if (!rst_q) begin
@@ -111,6 +143,7 @@
       pointer_seq  <= 10'd1;
       pointer_slot <= '0;
       pointer_beat <= 1'b0;
+      resend_beat  <= 1'b0;
     end else begin
       pending <= replay_start || (pending && !boundary);
 
@@ -118,11 +151,11 @@
         active <= running && flit_left && !stop;
       end
 
-      if (read_issue && pointer_beat) begin
+      if (replay_read && pointer_beat) begin
         pointer_seq  <= seq_increment(pointer_seq);
         pointer_slot <= pointer_slot + 7'd1;
         pointer_beat <= 1'b0;
-      end else if (read_issue) begin
+      end else if (replay_read) begin
         pointer_seq  <= issue_seq;
         pointer_slot <= issue_slot;
         pointer_beat <= 1'b1;
@@ -130,9 +163,33 @@
         pointer_seq  <= retire_seq;
         pointer_slot <= retire_slot;
       end
+
+      if (read_issue && resend_turn) begin
+        resend_beat <= !resend_beat;
+      end
     end
   end
 
+  // Requests are cleared only while pending. A head whose beat 0 read issues in this cycle
+  // counts as issued, so a clear in the same cycle cannot split it.
+  assign resend_issued = resend_beat || (read_issue && resend_turn);
+  assign resend_done   = read_issue && resend_beat;
+
+  rpl_resend_list u_resend_list (
+    .clk           (clk),
+    .rst_q         (rst_q),
+    .request       (resend_request),
+    .request_seq   (resend_seq),
+    .request_slot  (resend_slot),
+    .clear_pending (resend_clear),
+    .head_issued   (resend_issued),
+    .head_drop     (resend_drop),
+    .head_done     (resend_done),
+    .head_valid    (list_head_valid),
+    .head_seq      (list_head_seq),
+    .head_slot     (list_head_slot)
+  );
+
   // read in flight
   always_ff @(posedge clk) begin
     if (!rst_q) begin
@@ -141,8 +198,8 @@
       flight_seq   <= '0;
     end else begin
       flight_valid <= read_issue;
-      flight_last  <= pointer_beat;
-      flight_seq   <= issue_seq;
+      flight_last  <= read_beat;
+      flight_seq   <= resend_turn ? list_head_seq : issue_seq;
     end
   end
 
@@ -185,7 +242,7 @@
 
   assign queue_filled_next = (queue_count_next != '0);
   assign flight_next       = read_issue;
-  assign replay_busy       = running || (queue_count != '0) || flight_valid;
+  assign replay_busy       = running || list_head_valid || (queue_count != '0) || flight_valid;
 
   // queue entries
   assign entry_write = queue_push ? queue_tail : '0;
diff -ruN a/rtl/rpl_replay_ctrl.sv b/rtl/rpl_replay_ctrl.sv
--- a/rtl/rpl_replay_ctrl.sv
+++ b/rtl/rpl_replay_ctrl.sv
@@ -1,9 +1,11 @@
-// Replay control: sequence space, ACK-retire loop, replay timer, replay and retrain counts.
-// The unacknowledged window runs from retire_seq (A+1) to last_seq, and every bound the loop
-// needs is held in a register, so the incoming number only meets parallel compares and small
-// adders before the state is written. The SRAM slot of a number is found through slot_offset,
-// the slot of retire_seq less its low seven bits. It drops by one when the retirement wraps
-// past 1023, because 1023 is one less than a multiple of 128.
+// Replay control: sequence space, ACK-retire loop, selective resend requests, replay timer,
+// replay and retrain counts. The window runs from retire_seq (A+1) to last_seq, and every bound
+// the loop needs is a register, so the incoming number only meets parallel compares (one against
+// the remembered number M of the last selective NAK) and small adders before the state is
+// written. A selective NAK inside the window retires the flits before its own and asks the read
+// path to resend that one flit. The SRAM slot of a number is found through slot_offset, the slot
+// of retire_seq less its low seven bits. It drops by one when the retirement wraps past 1023,
+// because 1023 is one less than a multiple of 128.
 module rpl_replay_ctrl
   import rpl_pkg::*;
 (
@@ -35,6 +37,14 @@
   output logic                  replay_start,
   output logic                  launch_risk,
 
+  // selective resend
+  input  logic                  sent_first,
+  input  logic [SEQ_WIDTH-1:0]  sent_seq,
+  output logic                  resend_request,
+  output logic [SEQ_WIDTH-1:0]  resend_seq,
+  output logic [SLOT_WIDTH-1:0] resend_slot,
+  output logic                  resend_clear,
+
   // ring limits and counter events
   input  logic [15:0]           timer_limit,
   input  logic [3:0]            retrain_limit,
@@ -50,6 +60,11 @@
   logic [SEQ_WIDTH-1:0]  last_seq;
   logic [SLOT_WIDTH-1:0] slot_offset;
 
+  // remembered selective NAK (M) and whether a send of it has left (L)
+  logic                  remembered_valid;
+  logic [SEQ_WIDTH-1:0]  remembered_seq;
+  logic                  remembered_left;
+
   logic                  link_up_q;
   logic                  link_up_previous;
   logic                  retrain_request;
@@ -74,6 +89,7 @@
   logic                  equals_retire;
   logic                  equals_last;
   logic                  equals_next;
+  logic                  equals_remembered;
   logic                  in_window;
   logic                  in_selective_window;
 
@@ -92,6 +108,13 @@
   logic                  ack_retire;
   logic                  nak_retire;
   logic                  selective_retire;
+  logic                  selective_in_range;
+  logic                  selective_progress;
+  logic                  selective_known;
+  logic                  selective_repeat;
+  logic                  selective_new;
+  logic                  remembered_clear;
+  logic                  remembered_sent;
   logic                  nak_valid;
   logic                  nak_remaining;
   logic                  ack_error;
@@ -107,6 +130,7 @@
   logic                  timer_clear;
   logic                  reached_next;
   logic                  expiry;
+  logic                  expiry_trigger;
   logic                  nearly_full;
   logic                  trigger;
   logic [2:0]            replay_base;
@@ -138,6 +162,7 @@
   assign equals_retire      = (ack_number == retire_seq);
   assign equals_last        = (ack_number == last_seq);
   assign equals_next        = (ack_number == next_seq);
+  assign equals_remembered  = (ack_number == remembered_seq);
 
   // circular window tests
   always_comb begin
@@ -185,12 +210,23 @@
   assign ack_retire       = use_ack && in_window;
   assign nak_retire       = use_nak && in_window;
   assign selective_retire = use_selective_nak && in_selective_window && !equals_retire;
-  assign nak_valid        = (use_nak && (in_window || equals_ack)) || (use_selective_nak && in_selective_window);
-  assign nak_remaining    = (use_nak ? !equals_last : !equals_next) || store;
   assign retire           = ack_retire || nak_retire || selective_retire;
   assign ack_error        = ((use_ack || use_nak) && !(in_window || equals_ack))
                          || (use_selective_nak && !in_selective_window);
 
+  // Selective NAK K. One past the newest flit it stays a NAK of K-1. Inside the window it retires
+  // the flits before K and asks for a resend of K, unless K is the remembered number M, which
+  // is always A+1 while valid: then it is ignored until a send of M has left, and after that it
+  // is a trigger like a NAK of A.
+  assign selective_in_range = use_selective_nak && in_selective_window && !equals_next;
+  assign selective_progress = selective_in_range && !equals_retire;
+  assign selective_known    = remembered_valid && equals_remembered;
+  assign selective_repeat   = use_selective_nak && selective_known && remembered_left;
+  assign selective_new      = selective_in_range && !selective_known;
+
+  assign nak_valid     = (use_nak && (in_window || equals_ack)) || (use_selective_nak && equals_next);
+  assign nak_remaining = (use_nak && !equals_last) || store;
+
   // sequence space
   always_ff @(posedge clk) begin
     if (!rst_q) begin
@@ -265,10 +301,12 @@
     end
   end
 
-  // replay triggers
-  assign trigger = link_ok && ((nak_valid && nak_remaining)
-                            || (expiry && !ack_retire)
-                            || (link_rise && !empty));
+  // Replay triggers. A retirement in the expiry cycle wins over the expiry, as with an ACK.
+  assign expiry_trigger = expiry && !ack_retire && !selective_progress;
+  assign trigger        = link_ok && ((nak_valid && nak_remaining)
+                                   || selective_repeat
+                                   || expiry_trigger
+                                   || (link_rise && !empty));
 
   assign replay_base       = (retire || link_rise) ? 3'd0 : replay_count;
   assign retrain_base      = retire ? 4'd0 : retrain_count;
@@ -315,6 +353,44 @@
     end
   end
 
+  // Resend request. None is made while the link is not usable, or when a timer expiry or the
+  // link return starts a full replay in the same cycle (K = A+1), because that replay sends K
+  // first. These are the only triggers a new selective NAK can meet, so we test them directly
+  // rather than wait for the whole trigger term.
+  assign resend_request = selective_new && link_ok && !(expiry && !selective_progress) && !(link_rise && !empty);
+  assign resend_seq     = ack_number;
+  assign resend_slot    = selective_retire_slot;
+  assign resend_clear   = retire || replay_start || link_rise || link_down;
+
+  // M clears when its flit retires, on any full replay other than the repeat fallback, on the
+  // link return and on link-down. The repeat fallback keeps M and clears L, so copies of the
+  // same NAK are ignored again until the replay's copy of M has left.
+  assign remembered_clear = retire || link_rise || link_down || (replay_start && !selective_repeat);
+  assign remembered_sent  = sent_first && (sent_seq == remembered_seq);
+
+  always_ff @(posedge clk) begin
+    if (!rst_q) begin
+      remembered_valid <= 1'b0;
+      remembered_left  <= 1'b0;
+    end else if (resend_request) begin
+      remembered_valid <= 1'b1;
+      remembered_left  <= 1'b0;
+    end else if (remembered_clear) begin
+      remembered_valid <= 1'b0;
+      remembered_left  <= 1'b0;
+    end else if (selective_repeat && link_ok) begin
+      remembered_left  <= 1'b0;
+    end else if (remembered_sent) begin
+      remembered_left  <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (resend_request) begin
+      remembered_seq <= ack_number;
+    end
+  end
+
   // A new flit waiting in the ingress may not launch in the next cycle: a replay or link-down
   // may start in this one, or the window is one slot from full. Registered terms only, because
   // tl_tx_ready is computed from it.
@@ -333,7 +409,7 @@
       ack_error_event <= 1'b0;
     end else begin
       replay_event    <= replay_start;
-      expiry_event    <= expiry && !ack_retire;
+      expiry_event    <= expiry_trigger;
       retrain_event   <= escalate && !reaches_limit;
       ack_error_event <= ack_error;
     end
diff -ruN a/rtl/rpl_resend_list.sv b/rtl/rpl_resend_list.sv
--- a/rtl/rpl_resend_list.sv
+++ b/rtl/rpl_resend_list.sv
@@ -0,0 +1,71 @@
+// Resend request list: the resend in progress and at most one newer pending request.
+// Entry 0 is the head, whose number and slot the second read pointer reads from. The head is
+// pending until its beat 0 read issues and issued from then on, and entry 1 is always pending.
+// A clear removes only pending entries, so an issued resend always finishes with both beats.
+module rpl_resend_list
+  import rpl_pkg::*;
+(
+  input  logic                  clk,
+  input  logic                  rst_q,
+
+  // replay control
+  input  logic                  request,
+  input  logic [SEQ_WIDTH-1:0]  request_seq,
+  input  logic [SLOT_WIDTH-1:0] request_slot,
+  input  logic                  clear_pending,
+
+  // second read pointer
+  input  logic                  head_issued,
+  input  logic                  head_drop,
+  input  logic                  head_done,
+  output logic                  head_valid,
+  output logic [SEQ_WIDTH-1:0]  head_seq,
+  output logic [SLOT_WIDTH-1:0] head_slot
+);
+
+  logic [1:0]            valid;
+  logic [SEQ_WIDTH-1:0]  entry_seq  [2];
+  logic [SLOT_WIDTH-1:0] entry_slot [2];
+
+  logic                  keep_head;
+  logic                  keep_second;
+  logic                  head_stays;
+
+  // what stays
+  assign keep_head   = valid[0] && !head_done && !head_drop && (head_issued || !clear_pending);
+  assign keep_second = valid[1] && !clear_pending;
+
+  always_ff @(posedge clk) begin
+    if (!rst_q) begin
+      valid <= '0;
+    end else begin
+      valid[0] <= keep_head || keep_second || request;
+      valid[1] <= (keep_head && keep_second) || (keep_head && request);
+    end
+  end
+
+  // A request always comes with a clear of the pending entries, because every pending entry
+  // holds A+1 and a new number retires it. So a request goes to entry 1 behind an issued head
+  // and to entry 0 otherwise, and the data enables need no term from the clear, which arrives
+  // late in the cycle from the ACK-retire loop.
+  assign head_stays = valid[0] && head_issued && !head_done;
+
+  always_ff @(posedge clk) begin
+    if (request && !head_stays) begin
+      entry_seq[0]  <= request_seq;
+      entry_slot[0] <= request_slot;
+    end else if (head_done) begin
+      entry_seq[0]  <= entry_seq[1];
+      entry_slot[0] <= entry_slot[1];
+    end
+    if (request && head_stays) begin
+      entry_seq[1]  <= request_seq;
+      entry_slot[1] <= request_slot;
+    end
+  end
+
+  assign head_valid = valid[0];
+  assign head_seq   = entry_seq[0];
+  assign head_slot  = entry_slot[0];
+
+endmodule
