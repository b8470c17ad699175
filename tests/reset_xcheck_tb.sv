// Reset check in four states, for the RTL and for netlists
`timescale 1ps / 1ps

module reset_xcheck_tb;

  localparam int CLK_HIGH_PS     = 470;
  localparam int CLK_LOW_PS      = 471;
  localparam int RING_HALF_PS    = 2000;
  localparam int RING_PHASE_PS   = 1300;
  localparam int DRIVE_DELAY_PS  = 100;
  localparam int RESET_CYCLES    = 4;
  localparam int STALL_CYCLES    = 32;
  localparam int REPORT_LIMIT    = 20;

  logic           clk = 1'b0;
  logic           rst_n = 1'b0;
  logic           tl_tx_valid = 1'b0;
  logic           tl_tx_ready;
  logic [1023:0]  tl_tx_data = '0;
  logic           tl_tx_last = 1'b0;
  logic [1:0]     tl_tx_type = 2'd0;
  logic           phy_tx_valid;
  logic           phy_tx_ready = 1'b0;
  logic [1023:0]  phy_tx_data;
  logic           phy_tx_last;
  logic           phy_sb_retrain_req;
  logic           phy_sb_link_up = 1'b1;
  logic           phy_sb_link_down;
  logic           phy_rx_valid = 1'b0;
  logic           phy_rx_ready;
  logic [1023:0]  phy_rx_data = '0;
  logic           phy_rx_last = 1'b0;
  logic           phy_rx_good = 1'b0;
  logic           tl_rx_valid;
  logic           tl_rx_ready = 1'b0;
  logic [1023:0]  tl_rx_data;
  logic           tl_rx_last;
  logic [1:0]     tl_rx_type;
  logic           ring_clk = 1'b0;
  logic           ring_rst_n = 1'b0;
  logic           ring_in_valid = 1'b0;
  logic [15:0]    ring_in_data = '0;
  logic           ring_out_valid;
  logic [15:0]    ring_out_data;
  logic           scan_en = 1'b0;
  logic [39:0]    scan_in = '0;
  logic [39:0]    scan_out;

  culantro_rpl dut (.*);

  // clocks, asynchronous to each other
  always begin
    #CLK_LOW_PS clk = 1'b1;
    #CLK_HIGH_PS clk = 1'b0;
  end

  initial begin
    #RING_PHASE_PS;
    forever begin
      ring_clk = 1'b1;
      #RING_HALF_PS ring_clk = 1'b0;
      #RING_HALF_PS;
    end
  end

  // run settings
  int  cycles = 400;
  bit  traffic = 1'b0;
  int  failures = 0;
  int  core_cycle = 0;
  int  ring_cycle = 0;
  bit  core_sampled_low = 1'b0;
  bit  core_released = 1'b0;
  bit  ring_sampled_low = 1'b0;
  bit  ring_released = 1'b0;
  bit  traffic_done = 1'b0;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    traffic = $test$plusargs("traffic");
  end

  task automatic fail(input string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("xcheck: %0t ps: %s", $time, message);
    end
  endtask

  // resets at their minimum length, counted in sampled edges
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #DRIVE_DELAY_PS rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge ring_clk);
    #DRIVE_DELAY_PS ring_rst_n = 1'b1;
  end

  always @(posedge clk) begin
    core_cycle++;
    core_sampled_low = !rst_n;
    if (rst_n) begin
      core_released = 1'b1;
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_sampled_low = !ring_rst_n;
    if (ring_rst_n) begin
      ring_released = 1'b1;
    end
  end

  // The start must really be unknown, or the check proves nothing.
  initial begin
    #(CLK_LOW_PS / 2);
    if (!$isunknown({tl_tx_ready, phy_tx_valid, phy_rx_ready, tl_rx_valid, phy_sb_link_down}))
      fail("the control outputs are known before the first clock edge");
  end

  // transfers seen, to show that the traffic ran
  int phy_tx_beats = 0;
  int tl_rx_beats = 0;
  int ring_words = 0;

  always @(posedge clk) begin
    if (phy_tx_valid === 1'b1 && phy_tx_ready === 1'b1) phy_tx_beats++;
    if (tl_rx_valid === 1'b1 && tl_rx_ready === 1'b1) tl_rx_beats++;
  end

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) ring_words++;
  end

  // Outputs are judged mid-cycle, clear of the edge. In reset the ports must be closed
  // (interface, Resets), after it every control output must be known.
  always @(negedge clk) begin
    if (core_sampled_low) begin
      if (tl_tx_ready !== 1'b0) fail($sformatf("tl_tx_ready is %b in reset", tl_tx_ready));
      if (phy_rx_ready !== 1'b0) fail($sformatf("phy_rx_ready is %b in reset", phy_rx_ready));
      if (phy_tx_valid !== 1'b0) fail($sformatf("phy_tx_valid is %b in reset", phy_tx_valid));
      if (tl_rx_valid !== 1'b0) fail($sformatf("tl_rx_valid is %b in reset", tl_rx_valid));
    end else if (core_released) begin
      if ($isunknown(tl_tx_ready)) fail($sformatf("tl_tx_ready is %b in cycle %0d", tl_tx_ready, core_cycle));
      if ($isunknown(phy_tx_valid)) fail($sformatf("phy_tx_valid is %b in cycle %0d", phy_tx_valid, core_cycle));
      if ($isunknown(phy_tx_last)) fail($sformatf("phy_tx_last is %b in cycle %0d", phy_tx_last, core_cycle));
      if ($isunknown(phy_sb_retrain_req)) fail($sformatf("phy_sb_retrain_req is %b in cycle %0d", phy_sb_retrain_req, core_cycle));
      if ($isunknown(phy_sb_link_down)) fail($sformatf("phy_sb_link_down is %b in cycle %0d", phy_sb_link_down, core_cycle));
      if ($isunknown(phy_rx_ready)) fail($sformatf("phy_rx_ready is %b in cycle %0d", phy_rx_ready, core_cycle));
      if ($isunknown(tl_rx_valid)) fail($sformatf("tl_rx_valid is %b in cycle %0d", tl_rx_valid, core_cycle));
      if ($isunknown(tl_rx_last)) fail($sformatf("tl_rx_last is %b in cycle %0d", tl_rx_last, core_cycle));

      // a beat offered on a port must carry defined data
      if (phy_tx_valid === 1'b1 && $isunknown(phy_tx_data))
        fail($sformatf("phy_tx_data has unknown bits in cycle %0d", core_cycle));
      if (tl_rx_valid === 1'b1 && $isunknown(tl_rx_data))
        fail($sformatf("tl_rx_data has unknown bits in cycle %0d", core_cycle));
      if (tl_rx_valid === 1'b1 && tl_rx_last === 1'b1 && $isunknown(tl_rx_type))
        fail($sformatf("tl_rx_type is %b in cycle %0d", tl_rx_type, core_cycle));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_sampled_low) begin
      if (ring_out_valid !== 1'b0) fail($sformatf("ring_out_valid is %b in ring reset", ring_out_valid));
    end else if (ring_released) begin
      if ($isunknown(ring_out_valid))
        fail($sformatf("ring_out_valid is %b in ring cycle %0d", ring_out_valid, ring_cycle));
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
        fail($sformatf("ring_out_data is %h in ring cycle %0d", ring_out_data, ring_cycle));
    end
  end

  // The sinks hold ready low through reset and a while after, so that no state is flushed
  // by a ready input; only then they take what is offered.
  initial begin
    wait (core_released);
    repeat (STALL_CYCLES) @(posedge clk);
    #DRIVE_DELAY_PS;
    phy_tx_ready = 1'b1;
    tl_rx_ready  = 1'b1;
    if (traffic) begin
      while (!traffic_done) begin
        @(posedge clk);
        #DRIVE_DELAY_PS;
        phy_tx_ready = ($urandom_range(3) != 0);
        tl_rx_ready  = ($urandom_range(3) != 0);
      end
      phy_tx_ready = 1'b1;
      tl_rx_ready  = 1'b1;
    end
  end

  // traffic
  function automatic logic [1023:0] random_beat();
    logic [1023:0] beat;
    for (int word = 0; word < 32; word++) begin
      beat[word*32 +: 32] = $urandom();
    end
    return beat;
  endfunction

  function automatic logic [1023:0] partner_beat_one(input bit payload, input logic [1:0] flit_type,
                                                     input logic [9:0] seq, input logic [1:0] kind,
                                                     input logic [9:0] number);
    logic [1023:0] beat;
    beat = random_beat();
    beat[1023:866] = '0;
    beat[865:864] = payload ? flit_type : 2'd0;
    beat[871] = payload;
    beat[881:872] = payload ? seq : 10'd0;
    beat[897:888] = number;
    beat[905:904] = kind;
    return beat;
  endfunction

  task automatic tl_send(input logic [1:0] flit_type);
    for (int beat = 0; beat < 2; beat++) begin
      tl_tx_valid = 1'b1;
      tl_tx_last  = (beat == 1);
      tl_tx_type  = flit_type;
      tl_tx_data  = random_beat();
      do @(posedge clk); while (tl_tx_ready !== 1'b1);
      #DRIVE_DELAY_PS;
    end
    tl_tx_valid = 1'b0;
    tl_tx_last  = 1'b0;
  endtask

  task automatic phy_receive(input bit good, input bit payload, input logic [9:0] seq,
                             input logic [1:0] kind, input logic [9:0] number);
    phy_rx_valid = 1'b1;
    phy_rx_last  = 1'b0;
    phy_rx_good  = 1'b0;
    phy_rx_data  = payload ? random_beat() : '0;
    do @(posedge clk); while (phy_rx_ready !== 1'b1);
    #DRIVE_DELAY_PS;
    phy_rx_last = 1'b1;
    phy_rx_good = good;
    phy_rx_data = partner_beat_one(payload, 2'(seq), seq, kind, number);
    if (!payload) begin
      phy_rx_data[863:0] = '0;
    end
    do @(posedge clk); while (phy_rx_ready !== 1'b1);
    #DRIVE_DELAY_PS;
    phy_rx_valid = 1'b0;
    phy_rx_last  = 1'b0;
    phy_rx_good  = 1'b0;
    repeat ($urandom_range(2)) @(posedge clk);
    #DRIVE_DELAY_PS;
  endtask

  task automatic ring_word(input logic [15:0] word);
    @(posedge ring_clk);
    #DRIVE_DELAY_PS;
    ring_in_valid = 1'b1;
    ring_in_data  = word;
    @(posedge ring_clk);
    #DRIVE_DELAY_PS;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  task automatic ring_frame(input logic [1:0] command, input logic [5:0] hops,
                            input logic [7:0] address, input logic [15:0] data);
    ring_word({command, hops, address});
    ring_word(data);
  endtask

  localparam logic [1:0] NONE = 2'd0, ACK = 2'd1, NAK = 2'd2;

  initial begin
    wait (core_released && ring_released);
    repeat (STALL_CYCLES + 2) @(posedge clk);
    #DRIVE_DELAY_PS;
    if (traffic) begin
      fork
        // TL transmit, six flits
        for (int flit = 0; flit < 6; flit++) begin
          tl_send(2'(flit));
        end

        // partner: in-order flits, an ACK, a bad flit, a NAK, a NOP and a duplicate
        begin
          phy_receive(1'b1, 1'b1, 10'd1, NONE, 10'd0);
          phy_receive(1'b1, 1'b1, 10'd2, ACK, 10'd1);
          phy_receive(1'b0, 1'b1, 10'd3, ACK, 10'd2);
          phy_receive(1'b1, 1'b1, 10'd3, NAK, 10'd2);
          phy_receive(1'b1, 1'b0, 10'd0, ACK, 10'd3);
          phy_receive(1'b1, 1'b1, 10'd2, ACK, 10'd3);
          phy_receive(1'b1, 1'b1, 10'd4, ACK, 10'd6);
        end

        // ring: a limit write, a snapshot, a counter read and a frame for another node
        begin
          ring_frame(2'd1, 6'd0, 8'h00, 16'h0100);
          ring_frame(2'd1, 6'd0, 8'h02, 16'h0001);
          ring_frame(2'd2, 6'd0, 8'h10, 16'h0000);
          ring_frame(2'd2, 6'd2, 8'h11, 16'h1234);
          ring_frame(2'd2, 6'd0, 8'h02, 16'h0000);
        end
      join
    end
    traffic_done = 1'b1;
  end

  // end of run
  initial begin
    wait (core_released);
    while (core_cycle < cycles) @(posedge clk);
    if (!traffic_done) fail("traffic did not finish within the run");
    if (!ring_released) fail("ring reset did not end within the run");
    if (traffic && (phy_tx_beats == 0 || tl_rx_beats == 0 || ring_words == 0))
      fail("the traffic left a port without a transfer");
    $display("xcheck: %0d beats at phy_tx, %0d at tl_rx, %0d ring words out",
             phy_tx_beats, tl_rx_beats, ring_words);
    if (failures == 0) begin
      $display("XCHECK PASS %s, %0d cycles", traffic ? "traffic" : "idle", core_cycle);
    end else begin
      $display("XCHECK FAIL %s, %0d findings", traffic ? "traffic" : "idle", failures);
      $error("reset check failed");
    end
    $finish;
  end

endmodule
