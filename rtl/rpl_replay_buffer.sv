// Replay buffer: one 1,024-bit beat across eight SRAM macros, macro i holding bits 128i+127..128i
module rpl_replay_buffer
  import rpl_pkg::*;
(
  input  logic                     clk,
  input  logic                     chip_enable,
  input  logic                     write_enable,
  input  logic [ADDRESS_WIDTH-1:0] address,
  input  logic [BEAT_WIDTH-1:0]    write_data,
  output logic [BEAT_WIDTH-1:0]    read_data
);

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_macro
    rpl_sram u_sram (
      .clk          (clk),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_data[slice*SLICE_WIDTH +: SLICE_WIDTH]),
      .read_data    (read_data[slice*SLICE_WIDTH +: SLICE_WIDTH])
    );
  end

endmodule
