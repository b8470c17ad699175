// Receive checker: PHY input register, beat-0 hold, sequence check, ACK/NAK extraction and
// the TL receive buffer. Every flit is judged while its beat 1 sits in the input register,
// with beat 0 waiting in the hold, and a delivered flit enters the buffer as two beats at
// once. The ACK/NAK kind of a good flit is decoded from the PHY port into flags beside the
// input register, so replay control sees it at the start of the judging cycle.
module rpl_rx_check
  import rpl_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // PHY receive
  input  logic                  phy_rx_valid,
  output logic                  phy_rx_ready,
  input  logic [BEAT_WIDTH-1:0] phy_rx_data,
  input  logic                  phy_rx_last,
  input  logic                  phy_rx_good,

  // TL receive
  output logic                  tl_rx_valid,
  input  logic                  tl_rx_ready,
  output logic [BEAT_WIDTH-1:0] tl_rx_data,
  output logic                  tl_rx_last,
  output logic [1:0]            tl_rx_type,

  input  logic                  link_down,

  // to replay control
  output logic                  use_ack,
  output logic                  use_nak,
  output logic                  use_selective_nak,
  output logic [SEQ_WIDTH-1:0]  ack_number,

  // ACK state for the egress
  output logic [1:0]            dlp_kind,
  output logic [SEQ_WIDTH-1:0]  dlp_number,
  output logic                  owed,
  input  logic                  dlp_fill,
  input  logic                  nak_in_flight,

  // counter events
  output logic                  nak_received_event,
  output logic                  bad_flit_event,
  output logic                  duplicate_event
);

  logic                  rst_q;

  // input register
  logic                  in_valid;
  logic                  in_last;
  logic                  in_good;
  logic [BEAT_WIDTH-1:0] in_data;

  // beat-0 hold
  logic                  hold_valid;

  // receive state
  logic [SEQ_WIDTH-1:0]  received_seq;
  logic [SEQ_WIDTH-1:0]  expected_seq;
  logic                  received_any;
  logic                  ack_owed;
  logic                  nak_owed;
  logic                  nak_armed;

  // TL receive buffer, entry 0 drives the port
  logic [1:0]            buffer_count;
  logic                  head_valid;
  logic [2:0]            entry_last;
  logic [BEAT_WIDTH-1:0] entry_data [3];
  logic [BEAT_WIDTH-1:0] hold_data;
  logic [SLICES-1:0]     count_zero_copy;
  logic [SLICES-1:0]     count_one_copy;

  logic                  hold_valid_next;
  logic                  flit_next;
  logic [1:0]            port_kind;
  logic                  complete;
  logic                  good;
  logic                  bad;
  logic                  payload;
  logic [SEQ_WIDTH-1:0]  flit_seq;
  logic [SEQ_WIDTH-1:0]  behind;
  logic                  in_order;
  logic                  duplicate;
  logic                  room;
  logic                  deliver;
  logic                  gap;
  logic                  nak_event;
  logic                  pop;
  logic                  count_zero;
  logic                  count_one;
  logic [2:0]            entry_load;
  logic [1:0]            count_after;
  logic [1:0]            count_kept;
  logic [1:0]            buffer_count_next;
  logic [BEAT_WIDTH-1:0] entry_input [3];

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign phy_rx_ready = rst_q;

  // input register, loaded every cycle
  always_ff @(posedge clk) begin
    in_data <= phy_rx_data;
  end

  // kind decode at the port for a beat 1 that will find its beat 0 in the hold
  assign hold_valid_next = in_valid ? !in_last : hold_valid;
  assign flit_next       = phy_rx_valid && phy_rx_ready && phy_rx_last && phy_rx_good && hold_valid_next;
  assign port_kind       = phy_rx_data[ACK_KIND_LSB +: 2];

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      in_valid          <= 1'b0;
      in_last           <= 1'b0;
      in_good           <= 1'b0;
      hold_valid        <= 1'b0;
      use_ack           <= 1'b0;
      use_nak           <= 1'b0;
      use_selective_nak <= 1'b0;
    end else begin
      in_valid          <= phy_rx_valid && phy_rx_ready;
      in_last           <= phy_rx_last;
      in_good           <= phy_rx_good;
      hold_valid        <= hold_valid_next;
      use_ack           <= flit_next && (port_kind == KIND_ACK);
      use_nak           <= flit_next && (port_kind == KIND_NAK);
      use_selective_nak <= flit_next && (port_kind == KIND_SELECTIVE_NAK);
    end
  end

  assign ack_number = in_data[ACK_NUMBER_LSB +: SEQ_WIDTH];

  // beat-0 hold
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_hold
    rpl_slice_register u_hold (
      .clk     (clk),
      .enable  (in_valid && !in_last),
      .scan_en (scan_en),
      .d       (in_data[slice*SLICE_WIDTH +: SLICE_WIDTH]),
      .q       (hold_data[slice*SLICE_WIDTH +: SLICE_WIDTH])
    );
  end

  // verdict
  assign complete  = in_valid && in_last && hold_valid;
  assign good      = complete && in_good;
  assign bad       = complete && !in_good;
  assign payload   = in_data[PAYLOAD_BIT];
  assign flit_seq  = in_data[SEQ_LSB +: SEQ_WIDTH];
  assign behind    = seq_distance(flit_seq, expected_seq);
  assign in_order  = (flit_seq == expected_seq);
  assign duplicate = (flit_seq != '0) && (behind != '0) && (behind <= 10'd511);
  assign room      = !buffer_count[1];

  // After link-down a good payload flit changes no receive state, but its ACK/NAK is still used.
  assign deliver   = good && payload && !link_down && in_order && room;
  assign gap       = good && payload && !link_down && !duplicate && !(in_order && room);
  // A NAK still owed, or filled but not yet taken by the PHY, covers a new bad flit or gap,
  // which then owes nothing. The NAK is disarmed when it is filled, not when it is owed, so a
  // delivery that comes after the fill re-arms it.
  assign nak_event = (bad || gap) && nak_armed && !nak_owed && !nak_in_flight;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      received_seq <= SEQ_LAST;
      expected_seq <= 10'd1;
      received_any <= 1'b0;
      ack_owed     <= 1'b0;
      nak_owed     <= 1'b0;
      nak_armed    <= 1'b1;
    end else begin
      if (deliver) begin
        received_seq <= expected_seq;
        expected_seq <= seq_increment(expected_seq);
      end
      if (good && payload && !link_down) begin
        received_any <= 1'b1;
      end
      ack_owed <= deliver || (good && payload && !link_down && duplicate) || (ack_owed && !dlp_fill);
      nak_owed <= nak_event || (nak_owed && !dlp_fill);
      if (deliver) begin
        nak_armed <= 1'b1;
      end else if (nak_owed && dlp_fill) begin
        nak_armed <= 1'b0;
      end
    end
  end

  // ACK state carried by the next beat 1 sent
  always_comb begin
    if (nak_owed) begin
      dlp_kind   = KIND_NAK;
      dlp_number = received_seq;
    end else if (received_any) begin
      dlp_kind   = KIND_ACK;
      dlp_number = received_seq;
    end else begin
      dlp_kind   = KIND_NONE;
      dlp_number = '0;
    end
  end

  assign owed = ack_owed || nak_owed;

  // TL receive buffer. Beats shift toward entry 0, and a delivery writes beat 0 and beat 1
  // into the first two free entries after this cycle's pop. Only the entry 1 select depends
  // on tl_rx_ready, through one gate per slice.
  assign tl_rx_valid = head_valid && rst_q;
  assign pop         = tl_rx_valid && tl_rx_ready;
  assign count_zero  = (buffer_count == 2'd0);
  assign count_one   = (buffer_count == 2'd1);

  always_comb begin
    entry_load[0] = deliver ? (count_zero || pop) : (pop && buffer_count[1]);
    entry_load[1] = deliver || (pop && (buffer_count == 2'd3));
    entry_load[2] = deliver && count_one && !pop;
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_buffer
    localparam int LOW = slice * SLICE_WIDTH;

    always_comb begin
      if (count_zero_copy[slice] || count_one_copy[slice]) begin
        entry_input[0][LOW +: SLICE_WIDTH] = hold_data[LOW +: SLICE_WIDTH];
      end else begin
        entry_input[0][LOW +: SLICE_WIDTH] = entry_data[1][LOW +: SLICE_WIDTH];
      end
      if (count_one_copy[slice] && !tl_rx_ready) begin
        entry_input[1][LOW +: SLICE_WIDTH] = hold_data[LOW +: SLICE_WIDTH];
      end else if (count_zero_copy[slice] || count_one_copy[slice]) begin
        entry_input[1][LOW +: SLICE_WIDTH] = in_data[LOW +: SLICE_WIDTH];
      end else begin
        entry_input[1][LOW +: SLICE_WIDTH] = entry_data[2][LOW +: SLICE_WIDTH];
      end
    end

    for (genvar entry = 0; entry < 3; entry++) begin : g_entry
      rpl_slice_register u_entry (
        .clk     (clk),
        .enable  (entry_load[entry]),
        .scan_en (scan_en),
        .d       (entry_input[entry][LOW +: SLICE_WIDTH]),
        .q       (entry_data[entry][LOW +: SLICE_WIDTH])
      );
    end
  end

  assign entry_input[2] = in_data;

  // After link-down the buffer keeps only the flit at its head.
  always_comb begin
    count_after = buffer_count - 2'(pop);
    count_kept  = entry_last[0] ? 2'd1 : 2'd2;
    if (deliver) begin
      buffer_count_next = count_after + 2'd2;
    end else if (link_down && pop) begin
      buffer_count_next = entry_last[0] ? 2'd0 : 2'd1;
    end else if (link_down) begin
      buffer_count_next = (count_after > count_kept) ? count_kept : count_after;
    end else begin
      buffer_count_next = count_after;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      buffer_count    <= '0;
      head_valid      <= 1'b0;
      count_zero_copy <= {SLICES{1'b1}};
      count_one_copy  <= '0;
      entry_last      <= '0;
    end else begin
      buffer_count    <= buffer_count_next;
      head_valid      <= (buffer_count_next != 2'd0);
      count_zero_copy <= {SLICES{buffer_count_next == 2'd0}};
      count_one_copy  <= {SLICES{buffer_count_next == 2'd1}};
      if (entry_load[0]) begin
        entry_last[0] <= (count_zero || count_one) ? 1'b0 : entry_last[1];
      end
      if (entry_load[1]) begin
        if (count_one && !pop) begin
          entry_last[1] <= 1'b0;
        end else if (count_zero || count_one) begin
          entry_last[1] <= 1'b1;
        end else begin
          entry_last[1] <= entry_last[2];
        end
      end
      if (entry_load[2]) begin
        entry_last[2] <= 1'b1;
      end
    end
  end

  assign tl_rx_data = entry_data[0];
  assign tl_rx_last = entry_last[0];
  assign tl_rx_type = tl_rx_data[TYPE_LSB +: 2];

  // counter events
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      nak_received_event <= 1'b0;
      bad_flit_event     <= 1'b0;
      duplicate_event    <= 1'b0;
    end else begin
      nak_received_event <= use_nak || use_selective_nak;
      bad_flit_event     <= bad;
      duplicate_event    <= good && payload && !link_down && duplicate;
    end
  end

endmodule
