# Last repairs on the routed block: a routing pass for DRC, then timing and limits on extracted wires

source [file dirname [info script]]/setup.tcl
load_stage_corners 5_3_fill
set ::clock_tree_built 1
set ::scan_en_free 0
read_sdc $func_sdc
set_slow_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Nets named by the router's markers lose their wires and are routed again from scratch. A further pass
# on the old wires alone does not cure a short at the SRAM 2 pin edge (run r24): the router keeps both
# nets where they are.
proc reroute_marked_nets {report} {
  set block [ord::get_db_block]
  set fh [open $report]
  set text [read $fh]
  close $fh
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    lappend names $name
  }
  set names [lsort -unique $names]
  puts "eco: rerouting [llength $names] nets named by markers: $names"
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report -verbose 1
}

proc route_clean {report} {
  detailed_route -output_drc $report -verbose 1
  for {set attempt 1} {$attempt <= 3 && [file size $report] > 0} {incr attempt} {
    reroute_marked_nets $report
  }
}

# Fillers can break spacing to the wires beside them, and routing may have left markers
route_clean $build/6_eco_drc.rpt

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
  route_clean $build/6_eco_drc.rpt
  save_stage 6_eco
}
