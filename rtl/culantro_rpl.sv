// Culantro-RPL: flit-mode replay and ACK/NAK engine of one PCIe 6.0 x16 root port
module culantro_rpl
  import rpl_pkg::*;
#(
  parameter int READ_AHEAD_BEATS = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  tl_tx_valid,
  output logic                  tl_tx_ready,
  input  logic [BEAT_WIDTH-1:0] tl_tx_data,
  input  logic                  tl_tx_last,
  input  logic [1:0]            tl_tx_type,

  output logic                  phy_tx_valid,
  input  logic                  phy_tx_ready,
  output logic [BEAT_WIDTH-1:0] phy_tx_data,
  output logic                  phy_tx_last,

  output logic                  phy_sb_retrain_req,
  input  logic                  phy_sb_link_up,
  output logic                  phy_sb_link_down,

  input  logic                  phy_rx_valid,
  output logic                  phy_rx_ready,
  input  logic [BEAT_WIDTH-1:0] phy_rx_data,
  input  logic                  phy_rx_last,
  input  logic                  phy_rx_good,

  output logic                  tl_rx_valid,
  input  logic                  tl_rx_ready,
  output logic [BEAT_WIDTH-1:0] tl_rx_data,
  output logic                  tl_rx_last,
  output logic [1:0]            tl_rx_type,

  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  ring_in_valid,
  input  logic [15:0]           ring_in_data,
  output logic                  ring_out_valid,
  output logic [15:0]           ring_out_data,

  input  logic                  scan_en,
  input  logic [39:0]           scan_in,
  output logic [39:0]           scan_out
);

  // sequence space
  logic [SEQ_WIDTH-1:0]        retire_seq;
  logic [SLOT_WIDTH-1:0]       retire_slot;
  logic [SEQ_WIDTH-1:0]        next_seq;
  logic [SLOT_WIDTH-1:0]       write_slot;
  logic                        empty;
  logic                        full;
  logic                        full_predict;
  logic                        link_down;
  logic                        replay_start;
  logic                        launch_risk;
  logic                        store;

  // received ACK/NAK and ACK state
  logic                        use_ack;
  logic                        use_nak;
  logic                        use_selective_nak;
  logic [SEQ_WIDTH-1:0]        ack_number;
  logic [1:0]                  dlp_kind;
  logic [SEQ_WIDTH-1:0]        dlp_number;
  logic                        owed;
  logic                        dlp_fill;
  logic                        nak_in_flight;

  // ingress to egress
  logic                        take_new;
  logic                        egress_blocked;
  logic                        flit_ready;
  logic                        beat_one_ready;
  logic                        offer_next;
  logic                        stamp_last;
  logic [BEAT_WIDTH-1:0]       stamp_data;

  // replay buffer port
  logic                        write_enable;
  logic                        write_pending;
  logic [ADDRESS_WIDTH-1:0]    write_address;
  logic                        read_issue;
  logic [ADDRESS_WIDTH-1:0]    read_address;
  logic [ADDRESS_WIDTH-1:0]    sram_address;
  logic [BEAT_WIDTH-1:0]       read_data;

  // read path to egress
  logic                        replay_busy;
  logic                        take_queue;
  logic                        take_bypass;
  logic                        egress_replay_mid;
  logic                        flight_last;
  logic [SEQ_WIDTH-1:0]        flight_seq;
  logic [BEAT_WIDTH-1:0]       queue_data [READ_AHEAD_BEATS];
  logic                        queue_last [READ_AHEAD_BEATS];
  logic [SEQ_WIDTH-1:0]        queue_seq  [READ_AHEAD_BEATS];
  logic                        queue_filled_next;
  logic [READ_AHEAD_BEATS-1:0] queue_head_next;
  logic                        flight_next;

  // ring
  logic [15:0]                 timer_limit;
  logic [3:0]                  retrain_limit;
  logic [7:0]                  count_events;

  assign scan_out = '0;

  rpl_ingress u_ingress (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .tl_tx_valid    (tl_tx_valid),
    .tl_tx_ready    (tl_tx_ready),
    .tl_tx_data     (tl_tx_data),
    .tl_tx_last     (tl_tx_last),
    .tl_tx_type     (tl_tx_type),
    .replay_busy    (replay_busy),
    .link_down      (link_down),
    .launch_risk    (launch_risk),
    .egress_blocked (egress_blocked),
    .write_slot     (write_slot),
    .store          (store),
    .take           (take_new),
    .flit_ready     (flit_ready),
    .beat_one_ready (beat_one_ready),
    .offer_next     (offer_next),
    .stamp_last     (stamp_last),
    .stamp_data     (stamp_data),
    .write_enable   (write_enable),
    .write_pending  (write_pending),
    .write_address  (write_address)
  );

  // The ingress write and the replay read never meet, because a read waits out a pending write.
  // A write is either a committed beat 1 (write_pending) or a new flit, which never starts while
  // a replay is busy, so the address select needs no take from the egress.
  assign sram_address = (write_pending || !replay_busy) ? write_address : read_address;

  rpl_replay_buffer u_replay_buffer (
    .clk          (clk),
    .chip_enable  (write_enable || read_issue),
    .write_enable (write_enable),
    .address      (sram_address),
    .write_data   (stamp_data),
    .read_data    (read_data)
  );

  rpl_read_path #(
    .READ_AHEAD_BEATS (READ_AHEAD_BEATS)
  ) u_read_path (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .replay_start      (replay_start),
    .link_down         (link_down),
    .retire_seq        (retire_seq),
    .retire_slot       (retire_slot),
    .next_seq          (next_seq),
    .empty             (empty),
    .replay_busy       (replay_busy),
    .write_pending     (write_pending),
    .read_issue        (read_issue),
    .read_address      (read_address),
    .read_data         (read_data),
    .take_queue        (take_queue),
    .take_bypass       (take_bypass),
    .egress_replay_mid (egress_replay_mid),
    .flight_last       (flight_last),
    .flight_seq        (flight_seq),
    .queue_data        (queue_data),
    .queue_last        (queue_last),
    .queue_seq         (queue_seq),
    .queue_filled_next (queue_filled_next),
    .queue_head_next   (queue_head_next),
    .flight_next       (flight_next)
  );

  rpl_egress #(
    .READ_AHEAD_BEATS (READ_AHEAD_BEATS)
  ) u_egress (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .phy_tx_valid      (phy_tx_valid),
    .phy_tx_ready      (phy_tx_ready),
    .phy_tx_data       (phy_tx_data),
    .phy_tx_last       (phy_tx_last),
    .flit_ready        (flit_ready),
    .beat_one_ready    (beat_one_ready),
    .offer_next        (offer_next),
    .stamp_last        (stamp_last),
    .stamp_data        (stamp_data),
    .take_new          (take_new),
    .egress_blocked    (egress_blocked),
    .next_seq          (next_seq),
    .full              (full),
    .full_predict      (full_predict),
    .link_down         (link_down),
    .replay_busy       (replay_busy),
    .flight_last       (flight_last),
    .flight_seq        (flight_seq),
    .read_data         (read_data),
    .queue_data        (queue_data),
    .queue_last        (queue_last),
    .queue_seq         (queue_seq),
    .queue_filled_next (queue_filled_next),
    .queue_head_next   (queue_head_next),
    .flight_next       (flight_next),
    .take_queue        (take_queue),
    .take_bypass       (take_bypass),
    .replay_mid        (egress_replay_mid),
    .dlp_kind          (dlp_kind),
    .dlp_number        (dlp_number),
    .owed              (owed),
    .dlp_fill          (dlp_fill),
    .nak_in_flight     (nak_in_flight),
    .nak_sent_event    (count_events[0])
  );

  rpl_rx_check u_rx_check (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .phy_rx_valid       (phy_rx_valid),
    .phy_rx_ready       (phy_rx_ready),
    .phy_rx_data        (phy_rx_data),
    .phy_rx_last        (phy_rx_last),
    .phy_rx_good        (phy_rx_good),
    .tl_rx_valid        (tl_rx_valid),
    .tl_rx_ready        (tl_rx_ready),
    .tl_rx_data         (tl_rx_data),
    .tl_rx_last         (tl_rx_last),
    .tl_rx_type         (tl_rx_type),
    .link_down          (link_down),
    .use_ack            (use_ack),
    .use_nak            (use_nak),
    .use_selective_nak  (use_selective_nak),
    .ack_number         (ack_number),
    .dlp_kind           (dlp_kind),
    .dlp_number         (dlp_number),
    .owed               (owed),
    .dlp_fill           (dlp_fill),
    .nak_in_flight      (nak_in_flight),
    .nak_received_event (count_events[1]),
    .bad_flit_event     (count_events[4]),
    .duplicate_event    (count_events[5])
  );

  rpl_replay_ctrl u_replay_ctrl (
    .clk                (clk),
    .rst_n              (rst_n),
    .phy_sb_retrain_req (phy_sb_retrain_req),
    .phy_sb_link_up     (phy_sb_link_up),
    .phy_sb_link_down   (phy_sb_link_down),
    .use_ack            (use_ack),
    .use_nak            (use_nak),
    .use_selective_nak  (use_selective_nak),
    .ack_number         (ack_number),
    .store              (store),
    .replay_busy        (replay_busy),
    .retire_seq         (retire_seq),
    .retire_slot        (retire_slot),
    .next_seq           (next_seq),
    .write_slot         (write_slot),
    .empty              (empty),
    .full               (full),
    .full_predict       (full_predict),
    .link_down          (link_down),
    .replay_start       (replay_start),
    .launch_risk        (launch_risk),
    .timer_limit        (timer_limit),
    .retrain_limit      (retrain_limit),
    .replay_event       (count_events[2]),
    .expiry_event       (count_events[3]),
    .retrain_event      (count_events[6]),
    .ack_error_event    (count_events[7])
  );

  rpl_ring_node u_ring_node (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .timer_limit    (timer_limit),
    .retrain_limit  (retrain_limit),
    .count_events   (count_events)
  );

endmodule
