// Register ring node. Ring words pass through two ring_clk registers, and a write or read
// frame whose hop count has reached zero is served here and sent on as a response. The limits
// live in the ring domain and are copied to the core as held data behind a synchronized toggle.
// The core counts events and, on a snapshot request, copies all eight counters into one held
// register, which the ring then loads into the shadow that reads return.
module rpl_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic [15:0] timer_limit,
  output logic [3:0]  retrain_limit,
  input  logic [7:0]  count_events
);

  localparam logic [1:0]  CommandWrite    = 2'd1;
  localparam logic [1:0]  CommandRead     = 2'd2;
  localparam logic [1:0]  CommandResponse = 2'd3;
  localparam logic [15:0] TimerLimitReset = 16'h0800;
  localparam logic [3:0]  RetrainReset    = 4'd3;

  logic        word_valid;
  logic [15:0] word_data;
  logic        data_phase;
  logic        frame_write;
  logic        frame_read;
  logic [7:0]  frame_address;

  logic [15:0] ring_timer_limit;
  logic [3:0]  ring_retrain_limit;
  logic        limit_toggle;
  logic        limit_announce;

  logic        snapshot_request;
  logic        snapshot_pending;
  logic        snapshot_outstanding;
  logic        snapshot_ack_ring;
  logic        snapshot_issue;
  logic        snapshot_done;
  logic        shadow_clk;
  logic [15:0] shadow [8];

  logic [1:0]  word_command;
  logic [5:0]  word_hops;
  logic        word_targeted;
  logic        word_here;
  logic        data_write;
  logic        limit_write;
  logic        snapshot_write;
  logic [15:0] read_value;
  logic [15:0] header_out;
  logic [15:0] word_out;

  logic        rst_q;
  logic        limit_toggle_core;
  logic        limit_toggle_seen;
  logic [1:0]  limit_fill;
  logic        limit_load;
  logic        snapshot_request_core;
  logic        snapshot_ack;
  logic        snapshot_capture;
  logic        snapshot_clk;
  logic [15:0] counter [8];
  logic [15:0] snapshot_held [8];

  // ring input stage
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      word_valid <= 1'b0;
      word_data  <= '0;
    end else begin
      word_valid <= ring_in_valid;
      word_data  <= ring_in_data;
    end
  end

  // header decode
  assign word_command  = word_data[15:14];
  assign word_hops     = word_data[13:8];
  assign word_targeted = (word_command == CommandWrite) || (word_command == CommandRead);
  assign word_here     = word_targeted && (word_hops == 6'd0);

  always_comb begin
    header_out = word_data;
    if (word_here) begin
      header_out[15:14] = CommandResponse;
    end else if (word_targeted) begin
      header_out[13:8] = word_hops - 6'd1;
    end
  end

  // frame position and the header's request
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      data_phase    <= 1'b0;
      frame_write   <= 1'b0;
      frame_read    <= 1'b0;
      frame_address <= '0;
    end else if (word_valid) begin
      data_phase <= !data_phase;
      if (!data_phase) begin
        frame_write   <= word_here && (word_command == CommandWrite);
        frame_read    <= word_here && (word_command == CommandRead);
        frame_address <= word_data[7:0];
      end
    end
  end

  assign data_write     = word_valid && data_phase && frame_write;
  assign limit_write    = data_write && (frame_address == 8'h00 || frame_address == 8'h01);
  assign snapshot_write = data_write && (frame_address == 8'h02);

  // register reads
  always_comb begin
    read_value = '0;
    if (frame_address[7:3] == 5'b00010) begin
      read_value = shadow[frame_address[2:0]];
    end else begin
      case (frame_address)
        8'h00:   read_value = ring_timer_limit;
        8'h01:   read_value = {12'd0, ring_retrain_limit};
        8'h02:   read_value = {15'd0, snapshot_pending || snapshot_outstanding};
        default: read_value = '0;
      endcase
    end
  end

  always_comb begin
    word_out = '0;
    if (word_valid) begin
      if (!data_phase) begin
        word_out = header_out;
      end else if (frame_read) begin
        word_out = read_value;
      end else begin
        word_out = word_data;
      end
    end
  end

  // output stage
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= word_valid;
      ring_out_data  <= word_out;
    end
  end

  // limit registers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_timer_limit   <= TimerLimitReset;
      ring_retrain_limit <= RetrainReset;
    end else if (data_write) begin
      if (frame_address == 8'h00) begin
        ring_timer_limit <= word_data;
      end
      if (frame_address == 8'h01) begin
        ring_retrain_limit <= word_data[3:0];
      end
    end
  end

  // The toggle is cleared by the reset and then flips once on its own, so the core reloads
  // the default limits whatever the toggle's parity was before.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      limit_toggle   <= 1'b0;
      limit_announce <= 1'b1;
    end else begin
      limit_announce <= 1'b0;
      if (limit_write || limit_announce) begin
        limit_toggle <= !limit_toggle;
      end
    end
  end

  // snapshot request
  rpl_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (snapshot_ack),
    .q     (snapshot_ack_ring)
  );

  assign snapshot_issue = snapshot_pending && !snapshot_outstanding;
  assign snapshot_done  = snapshot_outstanding && (snapshot_ack_ring == snapshot_request);

  // a write during an outstanding snapshot starts another one after it
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snapshot_request     <= 1'b0;
      snapshot_pending     <= 1'b0;
      snapshot_outstanding <= 1'b0;
    end else begin
      snapshot_pending <= snapshot_write || (snapshot_pending && !snapshot_issue);
      if (snapshot_issue) begin
        snapshot_request     <= !snapshot_request;
        snapshot_outstanding <= 1'b1;
      end else if (snapshot_done) begin
        snapshot_outstanding <= 1'b0;
      end
    end
  end

  // counter shadow
  rpl_clock_gate u_shadow_gate (
    .clk     (ring_clk),
    .enable  (snapshot_done || !ring_rst_n),
    .scan_en (scan_en),
    .gclk    (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    for (int index = 0; index < 8; index++) begin
      if (!ring_rst_n) begin
        shadow[index] <= '0;
      end else begin
        shadow[index] <= snapshot_held[index];
      end
    end
  end

  // core reset copy
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // event counters
  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      if (!rst_q) begin
        counter[index] <= '0;
      end else if (count_events[index] && counter[index] != 16'hffff) begin
        counter[index] <= counter[index] + 16'd1;
      end
    end
  end

  // limit copies
  rpl_sync u_limit_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (limit_toggle),
    .q     (limit_toggle_core)
  );

  // After a core reset the limits are loaded once the synchronizer holds the ring's toggle,
  // because a toggle that ends at its reset value shows no edge.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      limit_toggle_seen <= 1'b0;
      limit_fill        <= '0;
    end else begin
      limit_toggle_seen <= limit_toggle_core;
      limit_fill        <= {limit_fill[0], 1'b1};
    end
  end

  assign limit_load = (limit_toggle_core != limit_toggle_seen) || (limit_fill == 2'b01);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      timer_limit   <= TimerLimitReset;
      retrain_limit <= RetrainReset;
    end else if (limit_load) begin
      timer_limit   <= ring_timer_limit;
      retrain_limit <= ring_retrain_limit;
    end
  end

  // Snapshot answer. The request synchronizer and the acknowledge have no core reset, so the
  // acknowledge keeps following the ring's request through a core reset. If the reset cleared
  // it instead, a request sent just after the reset could match it before the core answered.
  rpl_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (snapshot_request),
    .q     (snapshot_request_core)
  );

  always_ff @(posedge clk) begin
    snapshot_ack <= snapshot_request_core;
  end

  assign snapshot_capture = (snapshot_request_core != snapshot_ack);

  rpl_clock_gate u_snapshot_gate (
    .clk     (clk),
    .enable  (snapshot_capture),
    .scan_en (scan_en),
    .gclk    (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    for (int index = 0; index < 8; index++) begin
      snapshot_held[index] <= counter[index];
    end
  end

endmodule
