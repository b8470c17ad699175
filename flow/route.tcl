# Detailed route and the antenna check

source [file dirname [info script]]/setup.tcl
load_stage 5_1_grt
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::lead_bounds [pin_net_bounds]
set ::lead_layers {}
run_hook lead_nets

detailed_route -output_drc $build/5_2_route_drc.rpt -verbose 1
check_antennas -report_file $build/5_2_route_antenna.rpt
save_stage 5_2_route
