r06: extra tree stages for the SRAM clock lead
==============================================

In r05 the SRAM clocks, taken from the root buffer's output, led the earliest register launching
into them by -0.6 to 38 ps at the fast corner, against the 40 ps that the plan asks. To make room,
this run put two BUFx12f stages under each first-level branch of the ``clk`` tree, so that every
register clock came about 20 ps later while the SRAM taps stayed where they were.

The lead grew to 33 to 78 ps, and the SRAM read paths then missed hold at the slow corner. The SRAM
has a typical view only, so its clock-to-output does not grow at SS while the register clocks do::

  Startpoint: u_replay_buffer.g_macro[5].u_sram.u_macro
  Endpoint: u_read_path.g_entry[2].g_slice[5].u_entry.q[41]$_DFF_P_
  Path Type: min   Corner: slow   -22.1   slack (VIOLATED)

=====================================  ==========  ==========
figure                                 r05         r06
=====================================  ==========  ==========
SRAM lead, least over the SRAMs (ps)   -0.6        32.8
SRAM lead, most (ps)                   38.4        78.1
hold after global-route repair (ps)    +7.1        -22.1
total negative hold (ps)               0           -342.8
=====================================  ==========  ==========

The stages were taken out again. With this SRAM view a lead of 40 ps at FF over every launching
register and clean read hold at SS cannot both be had from the tree alone, so the hold repair pads
the write inputs that lead too little. The run also stopped at detailed routing, on a signal net with supply pins: the port
buffering had put a buffer on the VDD net, whose cells are not buffers. Supply nets are now skipped.
