// Replay control: sequence space, ACK-retire loop, replay timer, replay and retrain counts.
// The unacknowledged window runs from retire_seq (A+1) to last_seq, and every bound the loop
// needs is held in a register, so the incoming number only meets parallel compares and small
// adders before the state is written. The SRAM slot of a number is found through slot_offset,
// the slot of retire_seq less its low seven bits. It drops by one when the retirement wraps
// past 1023, because 1023 is one less than a multiple of 128.
module rpl_replay_ctrl
  import rpl_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // PHY sideband
  output logic                  phy_sb_retrain_req,
  input  logic                  phy_sb_link_up,
  output logic                  phy_sb_link_down,

  // received ACK/NAK, one-hot kind of a good flit whose beat 1 is in the receive input register
  input  logic                  use_ack,
  input  logic                  use_nak,
  input  logic                  use_selective_nak,
  input  logic [SEQ_WIDTH-1:0]  ack_number,

  // transmit side
  input  logic                  store,
  input  logic                  replay_busy,
  output logic [SEQ_WIDTH-1:0]  retire_seq,
  output logic [SLOT_WIDTH-1:0] retire_slot,
  output logic [SEQ_WIDTH-1:0]  next_seq,
  output logic [SLOT_WIDTH-1:0] write_slot,
  output logic                  empty,
  output logic                  full,
  output logic                  full_predict,
  output logic                  link_down,
  output logic                  replay_start,
  output logic                  launch_risk,

  // ring limits and counter events
  input  logic [15:0]           timer_limit,
  input  logic [3:0]            retrain_limit,
  output logic                  replay_event,
  output logic                  expiry_event,
  output logic                  retrain_event,
  output logic                  ack_error_event
);

  logic                  rst_q;

  logic [SEQ_WIDTH-1:0]  ack_seq;
  logic [SEQ_WIDTH-1:0]  last_seq;
  logic [SLOT_WIDTH-1:0] slot_offset;

  logic                  link_up_q;
  logic                  link_up_previous;
  logic                  retrain_request;
  logic [2:0]            replay_count;
  logic [3:0]            retrain_count;
  logic [15:0]           timer;
  logic                  timer_reached;

  // register-only terms, ready early in the cycle
  logic                  one_slot_left;
  logic                  window_plain;
  logic                  selective_window_plain;
  logic [SLOT_WIDTH-1:0] slot_offset_less_one;
  logic [SLOT_WIDTH-1:0] write_slot_after;

  // number compares
  logic                  number_nonzero;
  logic                  at_or_above_retire;
  logic                  at_or_below_last;
  logic                  at_or_below_next;
  logic                  equals_ack;
  logic                  equals_retire;
  logic                  equals_last;
  logic                  equals_next;
  logic                  in_window;
  logic                  in_selective_window;

  // candidates
  logic [SEQ_WIDTH-1:0]  number_plus_one;
  logic [SEQ_WIDTH-1:0]  number_less_one;
  logic [SLOT_WIDTH-1:0] slot_sum;
  logic [SLOT_WIDTH-1:0] slot_sum_plus_one;
  logic [SLOT_WIDTH-1:0] slot_sum_less_one;
  logic [SLOT_WIDTH-1:0] ack_retire_slot;
  logic [SLOT_WIDTH-1:0] selective_retire_slot;
  logic [SLOT_WIDTH-1:0] ack_slot_offset;
  logic [SLOT_WIDTH-1:0] selective_slot_offset;

  // outcome
  logic                  ack_retire;
  logic                  nak_retire;
  logic                  selective_retire;
  logic                  nak_valid;
  logic                  nak_remaining;
  logic                  ack_error;
  logic                  retire;

  // timer and counts
  logic                  link_ok;
  logic                  link_rise;
  logic                  counting;
  logic [15:0]           timer_increment;
  logic [16:0]           timer_plus_one;
  logic [16:0]           timer_plus_two;
  logic                  timer_clear;
  logic                  reached_next;
  logic                  expiry;
  logic                  nearly_full;
  logic                  trigger;
  logic [2:0]            replay_base;
  logic [3:0]            retrain_base;
  logic [4:0]            retrain_increment;
  logic [4:0]            retrain_threshold;
  logic                  escalate;
  logic                  reaches_limit;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // register-only terms
  assign empty                  = (retire_seq == next_seq);
  assign one_slot_left          = (write_slot + 7'd1 == retire_slot);
  assign window_plain           = (retire_seq <= last_seq);
  assign selective_window_plain = (retire_seq <= next_seq);
  assign slot_offset_less_one   = slot_offset - 7'd1;
  assign write_slot_after       = store ? write_slot + 7'd1 : write_slot;
  assign full_predict           = (write_slot_after == retire_slot) && (!empty || store);

  // number compares
  assign number_nonzero     = (ack_number != '0);
  assign at_or_above_retire = (ack_number >= retire_seq);
  assign at_or_below_last   = (ack_number <= last_seq);
  assign at_or_below_next   = (ack_number <= next_seq);
  assign equals_ack         = (ack_number == ack_seq);
  assign equals_retire      = (ack_number == retire_seq);
  assign equals_last        = (ack_number == last_seq);
  assign equals_next        = (ack_number == next_seq);

  // circular window tests
  always_comb begin
    if (window_plain) begin
      in_window = at_or_above_retire && at_or_below_last;
    end else begin
      in_window = at_or_above_retire || at_or_below_last;
    end
    in_window = in_window && number_nonzero && !empty;

    if (selective_window_plain) begin
      in_selective_window = at_or_above_retire && at_or_below_next;
    end else begin
      in_selective_window = at_or_above_retire || at_or_below_next;
    end
    in_selective_window = in_selective_window && number_nonzero;
  end

  // candidates
  assign number_plus_one   = seq_increment(ack_number);
  assign number_less_one   = seq_decrement(ack_number);
  assign slot_sum          = slot_offset + ack_number[SLOT_WIDTH-1:0];
  assign slot_sum_plus_one = slot_sum + 7'd1;
  assign slot_sum_less_one = slot_sum - 7'd1;

  // A wrapped number lies one slot lower than its low bits say.
  always_comb begin
    if (at_or_above_retire) begin
      ack_retire_slot       = slot_sum_plus_one;
      selective_retire_slot = slot_sum;
      selective_slot_offset = slot_offset;
    end else begin
      ack_retire_slot       = slot_sum;
      selective_retire_slot = slot_sum_less_one;
      selective_slot_offset = slot_offset_less_one;
    end
    if (at_or_above_retire && (ack_number != SEQ_LAST)) begin
      ack_slot_offset = slot_offset;
    end else begin
      ack_slot_offset = slot_offset_less_one;
    end
  end

  // outcome
  assign ack_retire       = use_ack && in_window;
  assign nak_retire       = use_nak && in_window;
  assign selective_retire = use_selective_nak && in_selective_window && !equals_retire;
  assign nak_valid        = (use_nak && (in_window || equals_ack)) || (use_selective_nak && in_selective_window);
  assign nak_remaining    = (use_nak ? !equals_last : !equals_next) || store;
  assign retire           = ack_retire || nak_retire || selective_retire;
  assign ack_error        = ((use_ack || use_nak) && !(in_window || equals_ack))
                         || (use_selective_nak && !in_selective_window);

  // sequence space
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      ack_seq     <= SEQ_LAST;
      retire_seq  <= 10'd1;
      retire_slot <= '0;
      slot_offset <= 7'h7f;
      last_seq    <= SEQ_LAST;
      next_seq    <= 10'd1;
      write_slot  <= '0;
      full        <= 1'b0;
    end else begin
      // Full is kept as a flag, so that no launch waits on a compare of the window ends. At
      // most one flit is stored a cycle, and it cannot retire in that cycle.
      full <= !retire && (full || (store && one_slot_left));

      if (ack_retire || nak_retire) begin
        ack_seq     <= ack_number;
        retire_seq  <= number_plus_one;
        retire_slot <= ack_retire_slot;
        slot_offset <= ack_slot_offset;
      end else if (selective_retire) begin
        ack_seq     <= number_less_one;
        retire_seq  <= ack_number;
        retire_slot <= selective_retire_slot;
        slot_offset <= selective_slot_offset;
      end
      if (store) begin
        last_seq   <= next_seq;
        next_seq   <= seq_increment(next_seq);
        write_slot <= write_slot + 7'd1;
      end
    end
  end

  // link state
  assign link_ok   = link_up_q && !retrain_request && !link_down;
  assign link_rise = link_up_q && !link_up_previous;

  // Replay timer. The limit compare is registered: timer_reached says that this cycle's count
  // reaches or passes the limit, so the expiry cycle is the same as with a compare in the cycle.
  // A new limit is compared from the cycle after it arrives, so a limit written below the
  // running count expires one cycle after it is in use.
  assign counting        = !empty && !replay_busy && link_ok;
  assign timer_increment = timer + 16'd1;
  assign timer_plus_one  = {1'b0, timer} + 17'd1;
  assign timer_plus_two  = {1'b0, timer} + 17'd2;
  assign expiry          = counting && timer_reached;
  assign timer_clear     = retire || expiry || replay_busy;

  always_comb begin
    if (timer_clear) begin
      reached_next = (timer_limit <= 16'd1);
    end else if (counting) begin
      reached_next = (timer_plus_two >= {1'b0, timer_limit});
    end else begin
      reached_next = (timer_plus_one >= {1'b0, timer_limit});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      timer         <= '0;
      timer_reached <= 1'b0;
    end else begin
      timer_reached <= reached_next;
      if (timer_clear) begin
        timer <= '0;
      end else if (counting) begin
        timer <= timer_increment;
      end
    end
  end

  // replay triggers
  assign trigger = link_ok && ((nak_valid && nak_remaining)
                            || (expiry && !ack_retire)
                            || (link_rise && !empty));

  assign replay_base       = (retire || link_rise) ? 3'd0 : replay_count;
  assign retrain_base      = retire ? 4'd0 : retrain_count;
  assign retrain_increment = {1'b0, retrain_base} + 5'd1;
  assign retrain_threshold = (retrain_limit == 4'd0) ? 5'd1 : {1'b0, retrain_limit};
  assign reaches_limit     = (retrain_increment >= retrain_threshold);
  assign escalate          = trigger && (replay_base == 3'd4);
  assign replay_start      = trigger && (replay_base != 3'd4);

  // counts and sideband
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      link_up_q        <= 1'b0;
      link_up_previous <= 1'b0;
      replay_count     <= '0;
      retrain_count    <= '0;
      retrain_request  <= 1'b0;
      link_down        <= 1'b0;
    end else begin
      link_up_q        <= phy_sb_link_up;
      link_up_previous <= link_up_q;

      if (replay_start) begin
        replay_count <= replay_base + 3'd1;
      end else begin
        replay_count <= replay_base;
      end

      if (escalate) begin
        retrain_count <= retrain_increment[3:0];
      end else begin
        retrain_count <= retrain_base;
      end

      if (escalate && !reaches_limit) begin
        retrain_request <= 1'b1;
      end else if (!phy_sb_link_up) begin
        retrain_request <= 1'b0;
      end

      if (escalate && reaches_limit) begin
        link_down <= 1'b1;
      end
    end
  end

  // A new flit waiting in the ingress may not launch in the next cycle: a replay or link-down
  // may start in this one, or the window is one slot from full. Registered terms only, because
  // tl_tx_ready is computed from it.
  assign nearly_full = full || one_slot_left;
  assign launch_risk = use_nak || use_selective_nak || expiry || link_rise || nearly_full;

  assign phy_sb_retrain_req = retrain_request;
  assign phy_sb_link_down   = link_down;

  // counter events
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      replay_event    <= 1'b0;
      expiry_event    <= 1'b0;
      retrain_event   <= 1'b0;
      ack_error_event <= 1'b0;
    end else begin
      replay_event    <= replay_start;
      expiry_event    <= expiry && !ack_retire;
      retrain_event   <= escalate && !reaches_limit;
      ack_error_event <= ack_error;
    end
  end

endmodule
