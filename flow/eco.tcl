# Last repairs on the routed block: a routing pass for DRC, then timing and limits on extracted wires

source [file dirname [info script]]/setup.tcl
load_stage_corners 5_3_fill
set ::clock_tree_built 1
set ::scan_en_free 0
read_sdc $func_sdc
set_slow_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fillers can break spacing to the wires beside them, and routing may have left markers: the router goes on
# from the wires there are, up to three passes
for {set pass 1} {$pass <= 3} {incr pass} {
  detailed_route -output_drc $build/6_eco_drc.rpt -verbose 1
  if {[file size $build/6_eco_drc.rpt] == 0} {
    break
  }
}

# Extraction drops the router's patches, so the stage is written before it and again after each repair
save_stage 6_eco

# Hold with scan_en free, setup and limits in functional mode, which the repairs then work in
proc routed_state {} {
  global func_sdc
  set ::scan_en_free 1
  unset_case_analysis [get_ports scan_en]
  read_sdc $func_sdc
  extract_for_timing 6_eco
  set hold [sta::worst_slack -min]
  set ::scan_en_free 0
  read_sdc $func_sdc
  extract_for_timing 6_eco
  set setup [sta::worst_slack -max]
  with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
  set violations [regexp -all {VIOLATED} $limits]
  puts [format "routed: setup %.1f ps, hold %.1f ps, %d pins over their limits" $setup $hold $violations]
  return [expr {$setup < 0 || $hold < 0 || $violations > 0}]
}

# A repair moves only the cells it changes, and reroutes only their nets. Rerouted nets can break a limit
# again, so up to three rounds run.
for {set round 1} {[routed_state] && $round <= 3} {incr round} {
  puts "repair round $round"
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build/6_eco_drc.rpt -verbose 1
  filler_placement $filler_cells
  global_connect
  detailed_route -output_drc $build/6_eco_drc.rpt -verbose 1
  save_stage 6_eco
}
