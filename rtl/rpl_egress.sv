// Egress: merge of new, replayed and NOP beats, DLP fill and the PHY transmit skid.
// The merge register takes one beat a cycle from the stamp stage, a read-ahead queue entry or
// the SRAM output. We choose its source one cycle ahead from the next state of those units and
// hold it in per-slice select copies, so within the cycle only the load enable is qualified. A
// flit that has started is always finished from the same source, and beat 1 gets its DLP with
// the newest ACK state as it moves into the transmit skid.
module rpl_egress
  import rpl_pkg::*;
#(
  parameter int READ_AHEAD_BEATS = 3
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // PHY transmit
  output logic                        phy_tx_valid,
  input  logic                        phy_tx_ready,
  output logic [BEAT_WIDTH-1:0]       phy_tx_data,
  output logic                        phy_tx_last,

  // ingress
  input  logic                        flit_ready,
  input  logic                        beat_one_ready,
  input  logic                        offer_next,
  input  logic                        stamp_last,
  input  logic [BEAT_WIDTH-1:0]       stamp_data,
  output logic                        take_new,
  output logic                        egress_blocked,

  // replay control
  input  logic [SEQ_WIDTH-1:0]        next_seq,
  input  logic                        full,
  input  logic                        full_predict,
  input  logic                        link_down,

  // read path
  input  logic                        replay_busy,
  input  logic                        flight_last,
  input  logic [SEQ_WIDTH-1:0]        flight_seq,
  input  logic [BEAT_WIDTH-1:0]       read_data,
  input  logic [BEAT_WIDTH-1:0]       queue_data [READ_AHEAD_BEATS],
  input  logic                        queue_last [READ_AHEAD_BEATS],
  input  logic [SEQ_WIDTH-1:0]        queue_seq  [READ_AHEAD_BEATS],
  input  logic                        queue_filled_next,
  input  logic [READ_AHEAD_BEATS-1:0] queue_head_next,
  input  logic                        flight_next,
  output logic                        take_queue,
  output logic                        take_bypass,
  output logic                        replay_mid,

  // receive ACK state
  input  logic [1:0]                  dlp_kind,
  input  logic [SEQ_WIDTH-1:0]        dlp_number,
  input  logic                        owed,
  output logic                        dlp_fill,
  output logic                        nak_in_flight,
  output logic                        nak_sent_event
);

  localparam logic [1:0] SOURCE_NEW    = 2'd0;
  localparam logic [1:0] SOURCE_REPLAY = 2'd1;
  localparam logic [1:0] SOURCE_NOP    = 2'd2;

  logic                        rst_q;

  // merge register
  logic                        merge_valid;
  logic                        merge_last;
  logic                        merge_payload;
  logic [SEQ_WIDTH-1:0]        merge_seq;
  logic [BEAT_WIDTH-1:0]       merge_data;
  logic                        mid;
  logic [1:0]                  mid_source;

  // selects for this cycle, decided in the last one
  logic                        select_new;
  logic [READ_AHEAD_BEATS-1:0] select_queue;
  logic                        select_bypass;
  logic                        select_nop;
  logic [SLICES-1:0]           select_new_copy;
  logic [SLICES-1:0]           select_queue_copy [READ_AHEAD_BEATS];
  logic [SLICES-1:0]           select_bypass_copy;

  // transmit skid
  logic                        main_valid;
  logic                        main_last;
  logic [BEAT_WIDTH-1:0]       main_data;
  logic                        spare_valid;
  logic                        spare_last;
  logic [BEAT_WIDTH-1:0]       spare_data;
  logic [BEAT_WIDTH-1:0]       main_input;
  logic [SLICES-1:0]           spare_copy;

  logic                        skid_ready;
  logic                        merge_can_load;
  logic                        new_launchable;
  logic                        load_new;
  logic                        load_replay;
  logic                        load_nop;
  logic                        merge_load;
  logic                        select_replay;
  logic                        queue_head_last;
  logic [SEQ_WIDTH-1:0]        queue_head_seq;
  logic                        loaded_last;
  logic [SEQ_WIDTH-1:0]        loaded_seq;
  logic [1:0]                  loaded_source;
  logic                        mid_next;
  logic [1:0]                  mid_source_next;
  logic                        merge_valid_next;
  logic                        merge_last_next;
  logic                        replay_ready_next;
  logic                        next_new;
  logic [READ_AHEAD_BEATS-1:0] next_queue;
  logic                        next_bypass;
  logic                        next_nop;
  logic [BEAT_WIDTH-1:0]       merge_input;
  logic                        skid_push;
  logic                        main_free;
  logic                        main_load;
  logic                        spare_load;
  logic                        spare_valid_next;
  logic [BEAT_WIDTH-1:DLP_LSB] dlp_field;
  logic [BEAT_WIDTH-1:0]       filled_data;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // load qualification
  assign skid_ready     = !spare_valid;
  assign merge_can_load = !merge_valid || skid_ready;
  assign new_launchable = flit_ready && !full && !replay_busy && !link_down;
  assign select_replay  = select_bypass || (select_queue != '0);

  assign load_new    = select_new && (mid ? beat_one_ready : new_launchable);
  assign load_replay = select_replay && (mid || !link_down);
  assign load_nop    = select_nop && (mid || (owed && !replay_busy && !new_launchable));
  assign merge_load  = merge_can_load && (load_new || load_replay || load_nop);

  assign take_new    = merge_can_load && load_new;
  assign take_queue  = merge_can_load && load_replay && !select_bypass;
  assign take_bypass = merge_can_load && load_replay && select_bypass;
  assign replay_mid  = mid && (mid_source == SOURCE_REPLAY);

  // sideband of the loaded beat
  always_comb begin
    queue_head_last = 1'b0;
    queue_head_seq  = '0;
    for (int entry = 0; entry < READ_AHEAD_BEATS; entry++) begin
      if (select_queue[entry]) begin
        queue_head_last = queue_last[entry];
        queue_head_seq  = queue_seq[entry];
      end
    end

    if (select_new) begin
      loaded_last   = stamp_last;
      loaded_seq    = next_seq;
      loaded_source = SOURCE_NEW;
    end else if (select_bypass) begin
      loaded_last   = flight_last;
      loaded_seq    = flight_seq;
      loaded_source = SOURCE_REPLAY;
    end else if (select_nop) begin
      loaded_last   = mid;
      loaded_seq    = '0;
      loaded_source = SOURCE_NOP;
    end else begin
      loaded_last   = queue_head_last;
      loaded_seq    = queue_head_seq;
      loaded_source = SOURCE_REPLAY;
    end
  end

  // flit framing
  assign mid_next         = merge_load ? !loaded_last : mid;
  assign mid_source_next  = merge_load ? loaded_source : mid_source;
  assign merge_valid_next = merge_load || (merge_valid && !skid_ready);
  assign merge_last_next  = merge_load ? loaded_last : merge_last;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      merge_valid <= 1'b0;
      merge_last  <= 1'b0;
      mid         <= 1'b0;
      mid_source  <= SOURCE_NEW;
    end else begin
      merge_valid <= merge_valid_next;
      merge_last  <= merge_last_next;
      mid         <= mid_next;
      mid_source  <= mid_source_next;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_load) begin
      merge_payload <= !select_nop;
      merge_seq     <= loaded_seq;
    end
  end

  // Source for the next cycle. A replay beat that is ready always goes first, and an owed
  // NOP waits while a beat 1 still in the merge register will carry the ACK state.
  assign replay_ready_next = queue_filled_next || flight_next;

  always_comb begin
    next_new    = 1'b0;
    next_queue  = '0;
    next_bypass = 1'b0;
    next_nop    = 1'b0;
    if (mid_next) begin
      case (mid_source_next)
        SOURCE_NEW: begin
          next_new = 1'b1;
        end
        SOURCE_REPLAY: begin
          next_queue  = queue_filled_next ? queue_head_next : '0;
          next_bypass = !queue_filled_next && flight_next;
        end
        default: begin
          next_nop = 1'b1;
        end
      endcase
    end else if (replay_ready_next && !link_down) begin
      next_queue  = queue_filled_next ? queue_head_next : '0;
      next_bypass = !queue_filled_next && flight_next;
    end else if (!replay_busy) begin
      if (offer_next && !full_predict) begin
        next_new = 1'b1;
      end else if (owed && !dlp_fill && !(merge_valid_next && merge_last_next)) begin
        next_nop = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      select_new         <= 1'b0;
      select_queue       <= '0;
      select_bypass      <= 1'b0;
      select_nop         <= 1'b0;
      select_new_copy    <= '0;
      select_bypass_copy <= '0;
    end else begin
      select_new         <= next_new;
      select_queue       <= next_queue;
      select_bypass      <= next_bypass;
      select_nop         <= next_nop;
      select_new_copy    <= {SLICES{next_new}};
      select_bypass_copy <= {SLICES{next_bypass}};
    end
  end

  for (genvar entry = 0; entry < READ_AHEAD_BEATS; entry++) begin : g_select_queue
    always_ff @(posedge clk) begin
      if (!rst_q) begin
        select_queue_copy[entry] <= '0;
      end else begin
        select_queue_copy[entry] <= {SLICES{next_queue[entry]}};
      end
    end
  end

  // Each slice has its own select copy. A NOP selects nothing and so loads zeros.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_merge
    always_comb begin
      merge_input[slice*SLICE_WIDTH +: SLICE_WIDTH] =
          ({SLICE_WIDTH{select_new_copy[slice]}} & stamp_data[slice*SLICE_WIDTH +: SLICE_WIDTH])
        | ({SLICE_WIDTH{select_bypass_copy[slice]}} & read_data[slice*SLICE_WIDTH +: SLICE_WIDTH]);
      for (int entry = 0; entry < READ_AHEAD_BEATS; entry++) begin
        merge_input[slice*SLICE_WIDTH +: SLICE_WIDTH] = merge_input[slice*SLICE_WIDTH +: SLICE_WIDTH]
          | ({SLICE_WIDTH{select_queue_copy[entry][slice]}} & queue_data[entry][slice*SLICE_WIDTH +: SLICE_WIDTH]);
      end
    end

    rpl_slice_register u_merge (
      .clk     (clk),
      .enable  (merge_load),
      .scan_en (scan_en),
      .d       (merge_input[slice*SLICE_WIDTH +: SLICE_WIDTH]),
      .q       (merge_data[slice*SLICE_WIDTH +: SLICE_WIDTH])
    );
  end

  // DLP fill
  always_comb begin
    dlp_field = '0;
    dlp_field[PAYLOAD_BIT] = merge_payload;
    dlp_field[SEQ_LSB +: SEQ_WIDTH] = merge_seq;
    dlp_field[ACK_NUMBER_LSB +: SEQ_WIDTH] = dlp_number;
    dlp_field[ACK_KIND_LSB +: 2] = dlp_kind;
    filled_data = merge_data;
    if (merge_last) begin
      filled_data[BEAT_WIDTH-1:DLP_LSB] = dlp_field;
    end
  end

  // transmit skid
  assign skid_push  = merge_valid && skid_ready;
  assign main_free  = !main_valid || phy_tx_ready;
  assign main_load  = spare_valid ? phy_tx_ready : (skid_push && main_free);
  assign spare_load = skid_push && !main_free;
  assign dlp_fill   = skid_push && merge_last;

  assign spare_valid_next = spare_load || (spare_valid && !phy_tx_ready);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      main_valid  <= 1'b0;
      main_last   <= 1'b0;
      spare_valid <= 1'b0;
      spare_last  <= 1'b0;
      spare_copy  <= '0;
    end else begin
      main_valid  <= main_load || (main_valid && !phy_tx_ready);
      spare_valid <= spare_valid_next;
      spare_copy  <= {SLICES{spare_valid_next}};
      if (main_load) begin
        main_last <= spare_valid ? spare_last : merge_last;
      end
      if (spare_load) begin
        spare_last <= merge_last;
      end
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_skid
    localparam int LOW = slice * SLICE_WIDTH;

    assign main_input[LOW +: SLICE_WIDTH] = spare_copy[slice] ? spare_data[LOW +: SLICE_WIDTH] : filled_data[LOW +: SLICE_WIDTH];

    rpl_slice_register u_main (
      .clk     (clk),
      .enable  (main_load),
      .scan_en (scan_en),
      .d       (main_input[LOW +: SLICE_WIDTH]),
      .q       (main_data[LOW +: SLICE_WIDTH])
    );

    rpl_slice_register u_spare (
      .clk     (clk),
      .enable  (spare_load),
      .scan_en (scan_en),
      .d       (filled_data[LOW +: SLICE_WIDTH]),
      .q       (spare_data[LOW +: SLICE_WIDTH])
    );
  end

  // The merge register may not take a new flit in the next cycle: the transmit skid fills, or
  // a NOP holds it. Only registered state and phy_tx_ready go in, since the ingress reads this
  // for tl_tx_ready.
  assign egress_blocked = spare_valid_next || (select_nop && !(mid && merge_can_load));

  // a filled NAK beat that the PHY has not taken yet
  assign nak_in_flight = (main_valid && main_last && (main_data[ACK_KIND_LSB +: 2] == KIND_NAK))
                      || (spare_valid && spare_last && (spare_data[ACK_KIND_LSB +: 2] == KIND_NAK));

  assign phy_tx_valid = main_valid && rst_q;
  assign phy_tx_last  = main_last;
  assign phy_tx_data  = main_data;

  // counter event
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      nak_sent_event <= 1'b0;
    end else begin
      nak_sent_event <= dlp_fill && (dlp_kind == KIND_NAK);
    end
  end

endmodule
