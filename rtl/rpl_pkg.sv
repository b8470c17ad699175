// Shared widths, DLP bit positions and sequence arithmetic
package rpl_pkg;

  // beat and slice widths
  localparam int BEAT_WIDTH    = 1024;
  localparam int SLICE_WIDTH   = 128;
  localparam int SLICES        = BEAT_WIDTH / SLICE_WIDTH;
  localparam int SEQ_WIDTH     = 10;
  localparam int SLOT_WIDTH    = 7;
  localparam int ADDRESS_WIDTH = SLOT_WIDTH + 1;

  // beat 1 layout
  localparam int TYPE_LSB       = 864;
  localparam int DLP_LSB        = 866;
  localparam int PAYLOAD_BIT    = 871;
  localparam int SEQ_LSB        = 872;
  localparam int ACK_NUMBER_LSB = 888;
  localparam int ACK_KIND_LSB   = 904;

  // ACK/NAK kinds
  localparam logic [1:0] KIND_NONE          = 2'd0;
  localparam logic [1:0] KIND_ACK           = 2'd1;
  localparam logic [1:0] KIND_NAK           = 2'd2;
  localparam logic [1:0] KIND_SELECTIVE_NAK = 2'd3;

  localparam logic [SEQ_WIDTH-1:0] SEQ_LAST = 10'd1023;

  // 1023 is followed by 1
  function automatic logic [SEQ_WIDTH-1:0] seq_increment(input logic [SEQ_WIDTH-1:0] value);
    logic [SEQ_WIDTH-1:0] result;
    if (value == SEQ_LAST) begin
      result = 10'd1;
    end else begin
      result = value + 10'd1;
    end
    return result;
  endfunction

  function automatic logic [SEQ_WIDTH-1:0] seq_decrement(input logic [SEQ_WIDTH-1:0] value);
    logic [SEQ_WIDTH-1:0] result;
    if (value == 10'd1) begin
      result = SEQ_LAST;
    end else begin
      result = value - 10'd1;
    end
    return result;
  endfunction

  // (to - from) mod 1023. We add the one's complement of from and fold the
  // end-around carry, which also maps a sum of exactly 1023 to zero.
  function automatic logic [SEQ_WIDTH-1:0] seq_distance(input logic [SEQ_WIDTH-1:0] from,
                                                         input logic [SEQ_WIDTH-1:0] to);
    logic [SEQ_WIDTH:0]   sum;
    logic [SEQ_WIDTH-1:0] sum_plus_one;
    logic [SEQ_WIDTH-1:0] result;
    sum          = {1'b0, to} + {1'b0, ~from};
    sum_plus_one = sum[SEQ_WIDTH-1:0] + 10'd1;
    if (sum >= 11'd1023) begin
      result = sum_plus_one;
    end else begin
      result = sum[SEQ_WIDTH-1:0];
    end
    return result;
  endfunction

endpackage
