// Ingress: TL transmit skid, stamp stage and the replay-buffer write.
// Beats pass a two-entry skid into the stamp stage, which offers a flit to the egress only
// when beat 1 already waits at the skid head, so a flit is never left half sent. The stamp
// stage writes each beat to the SRAM as the egress takes it, and beat 1 of a flit whose beat 0
// was taken (a committed beat) is always taken next, even during a replay or after link-down.
// tl_tx_ready only falls between flits: a new beat 0 is taken only when its beat 1 is sure to
// find room, and during a replay a new beat 0 waits in the skid.
module rpl_ingress
  import rpl_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // TL transmit
  input  logic                     tl_tx_valid,
  output logic                     tl_tx_ready,
  input  logic [BEAT_WIDTH-1:0]    tl_tx_data,
  input  logic                     tl_tx_last,
  input  logic [1:0]               tl_tx_type,

  // replay control
  input  logic                     replay_busy,
  input  logic                     link_down,
  input  logic                     launch_risk,
  input  logic                     egress_blocked,
  input  logic [SLOT_WIDTH-1:0]    write_slot,
  output logic                     store,

  // egress
  input  logic                     take,
  output logic                     flit_ready,
  output logic                     beat_one_ready,
  output logic                     offer_next,
  output logic                     stamp_last,
  output logic [BEAT_WIDTH-1:0]    stamp_data,

  // SRAM write
  output logic                     write_enable,
  output logic                     write_pending,
  output logic [ADDRESS_WIDTH-1:0] write_address
);

  logic                  rst_q;

  // skid
  logic                  ready_q;
  logic                  expect_beat_one;
  logic [1:0]            entry_valid;
  logic                  skid_head;
  logic                  skid_tail;
  logic [SLICES-1:0]     skid_head_copy;
  logic [1:0]            entry_last;
  logic [BEAT_WIDTH-1:0] entry_data [2];
  logic [BEAT_WIDTH-1:0] stamp_input;
  logic [BEAT_WIDTH-1:0] incoming_data;

  // stamp stage
  logic                  stamp_valid;
  logic                  stamp_committed;

  logic                  accept;
  logic                  push;
  logic                  head_valid;
  logic                  head_last;
  logic                  orphan;
  logic                  stray;
  logic                  abandon;
  logic                  leave;
  logic                  stamp_load;
  logic [1:0]            entry_kept;
  logic [1:0]            entry_valid_next;
  logic                  expect_beat_one_next;
  logic                  beat_zero_waiting;
  logic                  hold_boundary;
  logic                  head_valid_next;
  logic                  head_last_next;
  logic                  stamp_beat_zero_next;
  logic [1:0]            entry_write;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Beat 1 carries the flit type in the DLP type bits, which the TL does not own.
  always_comb begin
    incoming_data = tl_tx_data;
    if (tl_tx_last) begin
      incoming_data[TYPE_LSB +: 2] = tl_tx_type;
    end
  end

  // A beat with last high where beat 0 is expected is dropped, as is all input after link-down.
  assign tl_tx_ready = ready_q && rst_q;
  assign accept      = tl_tx_valid && tl_tx_ready;
  assign push        = accept && !link_down && (expect_beat_one || !tl_tx_last);

  // stamp stage
  assign head_valid     = entry_valid[0] || entry_valid[1];
  assign head_last      = entry_last[skid_head];
  assign flit_ready     = stamp_valid && !stamp_last && head_valid && head_last;
  assign beat_one_ready = stamp_valid && stamp_last && stamp_committed;
  assign write_pending  = beat_one_ready;

  // beat 0 followed by another beat 0, beat 1 without its beat 0, or a flit cut by link-down
  assign orphan  = stamp_valid && !stamp_last && head_valid && !head_last;
  assign stray   = stamp_valid && stamp_last && !stamp_committed;
  assign abandon = link_down && stamp_valid && !stamp_committed;
  assign leave   = take || orphan || stray || abandon;

  // A new beat 0 waits in the skid while a replay is pending or running, so that no new flit
  // is ready to take the SRAM port in front of the first replay read.
  assign stamp_load = head_valid && !link_down && (!stamp_valid || leave) && (head_last || !replay_busy);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      stamp_valid     <= 1'b0;
      stamp_last      <= 1'b0;
      stamp_committed <= 1'b0;
    end else if (stamp_load) begin
      stamp_valid     <= 1'b1;
      stamp_last      <= head_last;
      stamp_committed <= take && !stamp_last;
    end else if (leave) begin
      stamp_valid     <= 1'b0;
      stamp_committed <= 1'b0;
    end
  end

  // SRAM write as the egress takes the beat
  assign write_enable  = take;
  assign write_address = {write_slot, stamp_last};
  assign store         = take && stamp_last;

  // skid, one valid bit an entry
  assign entry_kept[0]        = entry_valid[0] && !(stamp_load && !skid_head);
  assign entry_kept[1]        = entry_valid[1] && !(stamp_load && skid_head);
  assign entry_valid_next[0]  = !link_down && (entry_kept[0] || entry_write[0]);
  assign entry_valid_next[1]  = !link_down && (entry_kept[1] || entry_write[1]);
  assign expect_beat_one_next = accept ? !tl_tx_last : expect_beat_one;

  // At a flit boundary a new beat 0 is taken only if the flit waiting ahead of it is sure to
  // leave in the next cycle. Otherwise a replay could hold that flit for its whole length and
  // leave no room for beat 1.
  assign beat_zero_waiting = (stamp_valid && !stamp_last) || (head_valid && !head_last);
  assign hold_boundary     = replay_busy || link_down || (beat_zero_waiting && (launch_risk || egress_blocked));

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      ready_q         <= 1'b1;
      expect_beat_one <= 1'b0;
      entry_valid     <= '0;
      skid_head       <= 1'b0;
      skid_tail       <= 1'b0;
      skid_head_copy  <= '0;
    end else begin
      ready_q         <= !(entry_valid_next[0] && entry_valid_next[1]) && !(hold_boundary && !expect_beat_one_next);
      expect_beat_one <= expect_beat_one_next;
      entry_valid     <= entry_valid_next;
      if (stamp_load) begin
        skid_head      <= !skid_head;
        skid_head_copy <= ~skid_head_copy;
      end
      if (push) begin
        skid_tail <= !skid_tail;
      end
    end
  end

  // offer for the next cycle: beat 0 in the stamp stage with beat 1 at the skid head
  always_comb begin
    stamp_beat_zero_next = stamp_load ? !head_last : (stamp_valid && !leave && !stamp_last);
    if (entry_kept != 2'b00) begin
      head_valid_next = 1'b1;
      head_last_next  = entry_last[skid_head ^ stamp_load];
    end else begin
      head_valid_next = push;
      head_last_next  = tl_tx_last;
    end
  end

  assign offer_next = stamp_beat_zero_next && head_valid_next && head_last_next && !link_down;

  // skid entries
  assign entry_write[0] = push && !skid_tail;
  assign entry_write[1] = push && skid_tail;

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (entry_write[entry]) begin
        entry_last[entry] <= tl_tx_last;
      end
    end

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      rpl_slice_register u_entry (
        .clk     (clk),
        .enable  (entry_write[entry]),
        .scan_en (scan_en),
        .d       (incoming_data[slice*SLICE_WIDTH +: SLICE_WIDTH]),
        .q       (entry_data[entry][slice*SLICE_WIDTH +: SLICE_WIDTH])
      );
    end
  end

  // stamp data, head select copied per slice
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_stamp
    localparam int LOW = slice * SLICE_WIDTH;

    assign stamp_input[LOW +: SLICE_WIDTH] = skid_head_copy[slice] ? entry_data[1][LOW +: SLICE_WIDTH] : entry_data[0][LOW +: SLICE_WIDTH];

    rpl_slice_register u_stamp (
      .clk     (clk),
      .enable  (stamp_load),
      .scan_en (scan_en),
      .d       (stamp_input[LOW +: SLICE_WIDTH]),
      .q       (stamp_data[LOW +: SLICE_WIDTH])
    );
  end

endmodule
