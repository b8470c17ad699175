# Culantro-RPL block settings, by stage

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(LAYOUT_BUILD)
set netlist $::env(NETLIST)
set func_sdc $::env(FUNC_SDC)
source [file dirname [info script]]/lib.tcl
source [file dirname [info script]]/boundary.tcl

# floorplan
# Core from the synthesized base netlist with scan flops (doc Floorplan, Outline)
set core_width 309.744
set core_height 88.29
set core_origin {1.08 2.43}
set die_margin_top 1.35
set row_site asap7sc7p5t

# macros
set macro_width 16.72
set macro_height 84.0
set pair_x {38.718 98.172 157.626}
set macro_halo 1.5

# pins
set south_pin_order {
  tl_tx_valid tl_tx_ready tl_tx_data* tl_tx_last tl_tx_type*
  phy_tx_valid phy_tx_ready phy_tx_data* phy_tx_last
  phy_sb_retrain_req phy_sb_link_up phy_sb_link_down clk
  phy_rx_valid phy_rx_ready phy_rx_data* phy_rx_last phy_rx_good
  tl_rx_valid tl_rx_ready tl_rx_data* tl_rx_last tl_rx_type*
}
set south_pin_layers {M5 M7}
set west_pin_order {
  ring_clk ring_rst_n ring_in_* ring_out_*
  rst_n scan_en scan_in* scan_out*
}
set west_pin_layers {M4 M6}
set west_pin_pitch 0.192

# boundary buffers
# Every input except the clocks drives one fixed buffer beside its pin, so that the pin's net stays short and the
# timing model's lumped pin capacitance holds. Inputs with three loads or more get a stronger one.
set boundary_cell BUFx4f_ASAP7_75t_R
set boundary_strong_cell BUFx12f_ASAP7_75t_L
set boundary_strong_loads 3
# Loads beyond an SRAM column get a buffer that drives their wire round the SRAMs within the slew limit. The
# repairs cannot size a boundary buffer, and after routing they left a BUFx4f on 280 um of wire (run r43g).
set boundary_far_cell BUFx8_ASAP7_75t_R
set boundary_spacing 0.054
# Weight of the distance from buffer to loads against that from pin to buffer. Above 0, a pin under an SRAM pair
# takes the corner on its loads' side unless it lies within (1 - weight) / 2 of the pair's width from the other
# corner. Every weight tried crowded one foot of the third pair beyond what the router kept short (run r43).
set boundary_load_weight 0.0
# The routes of the pin nets may be this much longer than the distance from pin to buffer (um)
set pin_net_stretch 1.15
set pin_net_allowance 2.0
# The ECO routes a pin net again when it comes out longer than this times its bound
set long_pin_net 1.5
# A pin net under an SRAM that the router took past its bound is routed again on the strip's layers, M2 to M4 with
# M3 for the turns, which the SRAMs block above the strip. Held to them from global route on, all 1,111 such nets
# stayed short, but the ECO's reroutes then found no room at the feet of the third pair (run r46).
set strip_pin_layers M2-M4

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# placement and routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.80

# clock tree (ps)
# Clock pins must stay within 60 ps of slew at the typical corner; 50 ps at the slow one leaves room.
set clock_max_slew 50
# Routing and hold repair move the arrivals after the tree, so the tree aims above the 40 ps that the routed
# block must show
set sram_clock_lead 55
# Least lead at the tree down to which the read hold slack below goes first. A branch 43 ps ahead at the tree was
# 31 ps ahead once routed (run r43n).
set sram_lead_floor 52
# Hold slack on the SRAM read data at the tree. Branches with less took hold buffers at global route (run r43t).
set sram_read_hold 55

# repair (ps)
set setup_margin 10
set hold_margin 5
# The routes of the repair's own nets longer than the span (um) may be this much longer than the span
set repaired_net_span 10.0
set repaired_net_stretch 1.3
set repaired_net_allowance 5.0

# Fillers of every threshold, since a row gap takes the implant of its neighbours
set filler_cells {}
foreach vt {R L SL} {
  lappend filler_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}

# scan
# The flow times scan_en as a free input, so that it gets a buffer tree within the slew limits and the shift
# paths from QN to SI get hold repair. Reports that stand for the functional mode set it back to 0.
set ::scan_en_free 1
set clock_chains {clk 38 ring_clk 2}
set chain_limit 450
