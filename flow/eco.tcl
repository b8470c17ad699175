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

# Hold and limits with scan_en free, setup in functional mode. The scan_en tree's slews are seen only
# with scan_en free, since a constant net carries none in the timer, and sign-off judges them in both modes.
proc routed_state {} {
  shift_paths_free
  extract_for_timing 6_eco
  set hold [sta::worst_slack -min]
  with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
  set violations [regexp -all {VIOLATED} $limits]
  functional_mode
  set setup [sta::worst_slack -max]
  report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format end
  puts [format "routed: setup %.1f ps, hold %.1f ps, %d pins over their limits" $setup $hold $violations]
  return [expr {$setup < 0 || $hold < 0 || $violations > 0}]
}

# A repair moves only the cells it changes, and reroutes only their nets. Rerouted nets can break a limit
# again, so rounds run until none is left, up to six (the r34 final revision needed five), and the stage fails
# if a violation is still left after them.
set rounds 6
set clean 0
for {set round 1} {$round <= $rounds} {incr round} {
  if {![routed_state]} {
    set clean 1
    break
  }
  puts "repair round $round"
  remove_fillers
  global_route -start_incremental
  shift_paths_free
  repair_design
  functional_mode
  repair_timing -setup -setup_margin $setup_margin
  shift_paths_free
  repair_hold
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build/6_eco_drc.rpt -verbose 1
  filler_placement $filler_cells
  global_connect
  detailed_route -output_drc $build/6_eco_drc.rpt -verbose 1
  save_stage 6_eco
}
if {!$clean && [routed_state]} {
  write_db $build/6_eco_failed.odb
  error "the ECO left setup, hold or limit violations after $rounds rounds"
}
