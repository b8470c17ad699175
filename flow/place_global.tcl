# Global placement on the functional constraints, then scan chains by location

source [file dirname [info script]]/setup.tcl
load_stage 2_floorplan
read_sdc $func_sdc
set_slow_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -density $place_density -timing_driven -routability_driven

source [file dirname [info script]]/scan.tcl
stitch_scan_chains $build/scan_chains.txt

save_stage 3_global
