# Global route, timing repair on routed wires, and a second route over the repaired netlist

source [file dirname [info script]]/setup.tcl
load_stage_corners 4_cts
set ::clock_tree_built 1
read_sdc $func_sdc
set_slow_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::lead_bounds [pin_net_bounds]
set ::lead_layers {}
run_hook lead_nets

global_route -congestion_report_file $build/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
puts "before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair
set before [instance_names]
# Limits first. The routes of the long input nets go round the SRAMs and break slew limits that placement did
# not see, and left to the ECO they had 70 (base) and 59 (final) routed nets buffered in its first round (run r41).
shift_paths_free
estimate_parasitics -global_routing
repair_design
functional_mode
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
shift_paths_free
estimate_parasitics -global_routing
repair_hold
buffer_logic_ports
detailed_placement
check_placement -verbose
set ::lead_bounds [repaired_net_bounds $before]
run_hook lead_nets
global_route -congestion_report_file $build/5_1_grt_congestion.rpt -verbose

# reports, in functional mode
set ::scan_en_free 0
read_sdc $func_sdc
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format full_clock_expanded -digits 1
  report_checks -path_delay min -scenes $corner -format full_clock_expanded -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage 5_1_grt
