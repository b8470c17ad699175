# Repair, legal placement and the placed reports

source [file dirname [info script]]/setup.tcl
load_stage 3_global
read_sdc $func_sdc
set_slow_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# reports, in functional mode
set ::scan_en_free 0
read_sdc $func_sdc
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay max -from [all_registers] -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# quick global route for the congestion map
global_route -verbose -allow_congestion -congestion_report_file $build/3_place_congestion.rpt
save_stage 3_place
