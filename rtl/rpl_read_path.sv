// Replay read path: read pointer, SRAM read issue and the read-ahead queue.
// A replay (re)start or an ACK that retires the pointed flit moves the pointer to retire_seq,
// but only between the two reads of a flit, so the egress always gets beat 1 after beat 0.
// A read issues while queue entries plus the read in flight stay below READ_AHEAD_BEATS, and
// the egress may take the SRAM output straight from the macro when the queue is empty.
module rpl_read_path
  import rpl_pkg::*;
#(
  parameter int READ_AHEAD_BEATS = 3
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // replay control
  input  logic                     replay_start,
  input  logic                     link_down,
  input  logic [SEQ_WIDTH-1:0]     retire_seq,
  input  logic [SLOT_WIDTH-1:0]    retire_slot,
  input  logic [SEQ_WIDTH-1:0]     next_seq,
  input  logic                     empty,
  output logic                     replay_busy,

  // SRAM port, shared with the ingress write
  input  logic                     write_pending,
  output logic                     read_issue,
  output logic [ADDRESS_WIDTH-1:0] read_address,
  input  logic [BEAT_WIDTH-1:0]    read_data,

  // egress
  input  logic                     take_queue,
  input  logic                     take_bypass,
  input  logic                     egress_replay_mid,
  output logic                     flight_last,
  output logic [SEQ_WIDTH-1:0]     flight_seq,
  output logic [BEAT_WIDTH-1:0]    queue_data [READ_AHEAD_BEATS],
  output logic                     queue_last [READ_AHEAD_BEATS],
  output logic [SEQ_WIDTH-1:0]     queue_seq  [READ_AHEAD_BEATS],
  output logic                     queue_filled_next,
  output logic [READ_AHEAD_BEATS-1:0] queue_head_next,
  output logic                     flight_next
);

  // two or three beats
  localparam int COUNT_WIDTH = 2;

  logic                        rst_q;
  logic                        flight_valid;

  // pointer state
  logic                        pending;
  logic                        active;
  logic [SEQ_WIDTH-1:0]        pointer_seq;
  logic [SLOT_WIDTH-1:0]       pointer_slot;
  logic                        pointer_beat;

  // queue state, one-hot pointers
  logic [COUNT_WIDTH-1:0]      queue_count;
  logic [READ_AHEAD_BEATS-1:0] queue_head;
  logic [READ_AHEAD_BEATS-1:0] queue_tail;

  logic                        window_plain;
  logic                        pointer_above;
  logic                        pointer_below;
  logic                        pointer_inside;
  logic                        boundary;
  logic                        jump;
  logic [SEQ_WIDTH-1:0]        issue_seq;
  logic [SLOT_WIDTH-1:0]       issue_slot;
  logic                        running;
  logic                        flit_left;
  logic                        stop;
  logic                        credit;
  logic                        discard;
  logic                        queue_push;
  logic                        queue_pop;
  logic [COUNT_WIDTH-1:0]      queue_count_next;
  logic [READ_AHEAD_BEATS-1:0] queue_head_rotated;
  logic [READ_AHEAD_BEATS-1:0] queue_tail_rotated;
  logic [READ_AHEAD_BEATS-1:0] entry_write;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // pointer against the live window
  assign window_plain   = (retire_seq <= next_seq);
  assign pointer_above  = (pointer_seq >= retire_seq);
  assign pointer_below  = (pointer_seq <= next_seq);
  assign pointer_inside = window_plain ? (pointer_above && pointer_below) : (pointer_above || pointer_below);

  // jumps only between flits
  assign boundary   = !pointer_beat;
  assign jump       = boundary && (pending || !pointer_inside);
  assign issue_seq  = jump ? retire_seq : pointer_seq;
  assign issue_slot = jump ? retire_slot : pointer_slot;

  // Read issue. A jump reads from retire_seq, which has a flit left unless the window is empty,
  // so next_seq meets no compare behind the issue_seq select.
  assign running      = pending || active;
  assign flit_left    = jump ? !empty : (pointer_seq != next_seq);
  assign stop         = link_down && boundary;
  assign credit       = ((COUNT_WIDTH + 1)'(queue_count) + (COUNT_WIDTH + 1)'(flight_valid)) < (COUNT_WIDTH + 1)'(READ_AHEAD_BEATS);
  assign read_issue   = !stop && credit && !write_pending && (pointer_beat || (running && flit_left));
  assign read_address = {issue_slot, pointer_beat};

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      pending      <= 1'b0;
      active       <= 1'b0;
      pointer_seq  <= 10'd1;
      pointer_slot <= '0;
      pointer_beat <= 1'b0;
    end else begin
      pending <= replay_start || (pending && !boundary);

      if (boundary) begin
        active <= running && flit_left && !stop;
      end

      if (read_issue && pointer_beat) begin
        pointer_seq  <= seq_increment(pointer_seq);
        pointer_slot <= pointer_slot + 7'd1;
        pointer_beat <= 1'b0;
      end else if (read_issue) begin
        pointer_seq  <= issue_seq;
        pointer_slot <= issue_slot;
        pointer_beat <= 1'b1;
      end else if (jump) begin
        pointer_seq  <= retire_seq;
        pointer_slot <= retire_slot;
      end
    end
  end

  // read in flight
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      flight_valid <= 1'b0;
      flight_last  <= 1'b0;
      flight_seq   <= '0;
    end else begin
      flight_valid <= read_issue;
      flight_last  <= pointer_beat;
      flight_seq   <= issue_seq;
    end
  end

  // Once the link is down, beats of flits the egress has not started are dropped.
  assign discard    = link_down && !egress_replay_mid;
  assign queue_push = flight_valid && !take_bypass && !discard;
  assign queue_pop  = take_queue;

  assign queue_head_rotated = {queue_head[READ_AHEAD_BEATS-2:0], queue_head[READ_AHEAD_BEATS-1]};
  assign queue_tail_rotated = {queue_tail[READ_AHEAD_BEATS-2:0], queue_tail[READ_AHEAD_BEATS-1]};

  always_comb begin
    if (discard) begin
      queue_count_next = '0;
    end else begin
      queue_count_next = queue_count + COUNT_WIDTH'(queue_push) - COUNT_WIDTH'(queue_pop);
    end
    if (discard) begin
      queue_head_next = queue_tail;
    end else if (queue_pop) begin
      queue_head_next = queue_head_rotated;
    end else begin
      queue_head_next = queue_head;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      queue_count <= '0;
      queue_head  <= READ_AHEAD_BEATS'(1);
      queue_tail  <= READ_AHEAD_BEATS'(1);
    end else begin
      queue_count <= queue_count_next;
      queue_head  <= queue_head_next;
      if (queue_push) begin
        queue_tail <= queue_tail_rotated;
      end
    end
  end

  assign queue_filled_next = (queue_count_next != '0);
  assign flight_next       = read_issue;
  assign replay_busy       = running || (queue_count != '0) || flight_valid;

  // queue entries
  assign entry_write = queue_push ? queue_tail : '0;

  for (genvar entry = 0; entry < READ_AHEAD_BEATS; entry++) begin : g_entry
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      rpl_slice_register u_entry (
        .clk     (clk),
        .enable  (entry_write[entry]),
        .scan_en (scan_en),
        .d       (read_data[slice*SLICE_WIDTH +: SLICE_WIDTH]),
        .q       (queue_data[entry][slice*SLICE_WIDTH +: SLICE_WIDTH])
      );
    end

    always_ff @(posedge clk) begin
      if (entry_write[entry]) begin
        queue_last[entry] <= flight_last;
        queue_seq[entry]  <= flight_seq;
      end
    end
  end

endmodule
