# Final database, DEF and netlist, with the routed reports at both corners

source [file dirname [info script]]/setup.tcl
load_stage_corners 6_eco
set ::clock_tree_built 1
set ::scan_en_free 0
read_sdc $func_sdc
set_slow_wire_rc

# A net that drives nothing, such as a full adder's carry whose loads repair removed, gets no wire and so no
# parasitics. It is taken off its driver.
set dangling {}
foreach net [[ord::get_db_block] getNets] {
  set iterms [$net getITerms]
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] == 0 && [llength $iterms] == 1
      && [[lindex $iterms 0] isOutputSignal]} {
    lappend dangling $net
  }
}
foreach net $dangling {
  [lindex [$net getITerms] 0] disconnect
  odb::dbNet_destroy $net
}
puts "nets without a load removed: [llength $dangling]"

# written before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

extract_for_timing final

report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner {slow fast} {
  puts "corner $corner"
  report_clock_skew -scenes $corner -digits 1
  report_checks -path_delay max -scenes $corner -format full_clock_expanded -digits 1
  report_checks -path_delay min -scenes $corner -format full_clock_expanded -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Limits again with scan_en free, since a net that functional mode holds constant is not checked there
set ::scan_en_free 1
unset_case_analysis [get_ports scan_en]
read_sdc $func_sdc
extract_for_timing final
report_check_types -max_slew -max_capacitance -violators
