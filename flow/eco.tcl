# Last repairs on the routed block: a routing pass for DRC, then timing and limits on extracted wires

source [file dirname [info script]]/setup.tcl
load_stage_corners 5_3_fill
set ::clock_tree_built 1
set ::scan_en_free 0
read_sdc $func_sdc
set_slow_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::lead_bounds [pin_net_bounds]
set ::lead_layers {}
run_hook lead_nets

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
  set ::limit_nets [limit_nets $limits]
  lassign [slow_clock_pins] clock_pins clock_nets
  incr violations $clock_pins
  set ::limit_nets [lsort -unique [concat $::limit_nets $clock_nets]]
  set long [long_pin_nets]
  functional_mode
  set setup [sta::worst_slack -max]
  report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format end
  puts [format "routed: setup %.1f ps, hold %.1f ps, %d pins over their limits (%d register clock pins),\
 %d pin nets over their bound" $setup $hold $violations $clock_pins [llength $long]]
  set ::limit_nets [lsort -unique [concat $::limit_nets $long]]
  set ::long_nets $long
  set ::timing_clean [expr {$setup >= 0 && $hold >= 0 && $violations == 0}]
  if {$::final_check} {
    return [expr {$setup < 0 || $hold < 0 || $violations > 0}]
  }
  return [expr {$setup < 0 || $hold < 0 || $violations > 0 || [llength $long] > 0}]
}

# Register clock pins over the tree's own slew limit at SS, and their nets. The constraints carry no clock slew
# limit and repair_design leaves clock nets alone, so such a net is routed again like a net over a limit: in the
# final revision of run r44 a leaf net that the router took over SRAM pair 3 gave one flop 69 ps at SS and 61 ps
# at TT, over sign-off's 60 ps. Only register clock pins count, as at sign-off; the SRAM branches run above the
# limit by design (Floorplan, section Clock tree).
proc slow_clock_pins {} {
  set pins 0
  set nets {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $::clock_max_slew} {
      incr pins
      lappend nets [get_full_name [get_nets -of_objects $pin]]
    }
  }
  return [list $pins [lsort -unique $nets]]
}

# Pin nets that the router took well past their bound, which the timing models would see as a long pin wire.
# They are routed again in the next round, but do not fail the stage: the model check judges them.
proc long_pin_nets {} {
  set long {}
  dict for {name bound} [pin_net_bounds] {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL" && [microns [$wire getLength]] > $::long_pin_net * $bound} {
      lappend long $name
    }
  }
  return $long
}

# Nets of the pins in a limit report
proc limit_nets {report} {
  set nets {}
  foreach line [split $report \n] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} [string trim $line] -> name]} {
      error "limit report line not understood: $line"
    }
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -of_objects $pin] : [get_nets -of_objects [get_ports $name]]}]
    lappend nets [get_full_name $net]
  }
  return [lsort -unique $nets]
}

# Nets over a limit once routed, which the repair cannot see on its straight wires, and pin nets that came out
# long are routed again with their length bound ahead of the others. A load pin is taken off and put back so
# that the global router takes the net up again, and a net over a limit loses its old wire.
proc reroute_nets {nets} {
  set block [ord::get_db_block]
  set pin_bounds [pin_net_bounds]
  set bounds {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set pin_net [dict exists $pin_bounds $name]
    if {$pin_net} {
      dict set bounds $name [dict get $pin_bounds $name]
    } else {
      dict set bounds $name [expr {$::repaired_net_stretch * [net_span $net] + $::repaired_net_allowance}]
    }
    # a boundary buffer and its pin's net are dont_touch, which also bars the reconnection
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    # a clock sink's pin counts as an input, though not as an input signal
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        set inst [$iterm getInst]
        set fixed [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $fixed
        break
      }
    }
    $net setDoNotTouch $held
    # Without its old wire a pin net was left open where the route did not close (run r43m)
    if {!$pin_net && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $bounds
}

# Pin nets that the router took past their bound, routed again on the strip's layers without their old wire, as
# a trial: taken back if the router's passes leave violations. Rerouted with their old wire and no layers, such
# nets kept their route over the SRAM pair (runs r43n to r45), and without it they pushed their neighbours up
# (r45a). Returns whether the new routes were kept.
proc route_in_strip {nets} {
  global build filler_cells
  set block [ord::get_db_block]
  set bounds [pin_net_bounds]
  run_hook trial_begin
  remove_fillers
  global_route -start_incremental
  set ::lead_bounds {}
  set ::lead_layers {}
  foreach name $nets {
    dict set ::lead_bounds $name [dict get $bounds $name]
    dict set ::lead_layers $name $::strip_pin_layers
    set net [$block findNet $name]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set fixed [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $inst setDoNotTouch $fixed
    }
    $net setDoNotTouch $held
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  run_hook lead_nets
  global_route -end_incremental
  detailed_route -output_drc $build/6_eco_drc.rpt -verbose 1
  filler_placement $filler_cells
  global_connect
  for {set pass 1} {$pass <= 3} {incr pass} {
    detailed_route -output_drc $build/6_eco_drc.rpt -verbose 1
    if {[file size $build/6_eco_drc.rpt] == 0} {
      break
    }
  }
  if {[file size $build/6_eco_drc.rpt] != 0} {
    set ::trial_keep 0
    run_hook trial_end
    file delete $build/6_eco_drc.rpt
    close [open $build/6_eco_drc.rpt w]
    puts "strip: [llength $nets] pin nets routed on $::strip_pin_layers left router violations, taken back\
 ([join $nets {, }])"
    return 0
  }
  set ::trial_keep 1
  run_hook trial_end
  puts "strip: [llength $nets] pin nets routed again on $::strip_pin_layers ([join $nets {, }])"
  save_stage 6_eco
  return 1
}

# A repair moves only the cells it changes, and reroutes only their nets. Rerouted nets can break a limit
# again, so rounds run until none is left, up to six (the r34 final revision needed five), and the stage fails
# if a violation is still left after them.
set rounds 6
set clean 0
set final_check 0
for {set round 1} {$round <= $rounds} {incr round} {
  if {![routed_state]} {
    set clean 1
    break
  }
  # A round whose only fault is a long pin net routes it in the strip, and ends the ECO if that is taken back
  if {$::timing_clean} {
    puts "strip round $round"
    if {![route_in_strip $::long_nets]} {
      set clean 1
      break
    }
    continue
  }
  puts "repair round $round"
  remove_fillers
  set before [instance_names]
  global_route -start_incremental
  shift_paths_free
  repair_design
  functional_mode
  repair_timing -setup -setup_margin $setup_margin
  shift_paths_free
  repair_hold
  detailed_placement
  set ::lead_bounds [dict merge [repaired_net_bounds $before] [reroute_nets $::limit_nets]]
  run_hook lead_nets
  global_route -end_incremental
  detailed_route -output_drc $build/6_eco_drc.rpt -verbose 1
  filler_placement $filler_cells
  global_connect
  # a rerouted net can be left open when the route does not close, and extraction then refuses the layout
  for {set pass 1} {$pass <= 3} {incr pass} {
    detailed_route -output_drc $build/6_eco_drc.rpt -verbose 1
    if {[file size $build/6_eco_drc.rpt] == 0} {
      break
    }
  }
  save_stage 6_eco
}
set final_check 1
if {!$clean && [routed_state]} {
  write_db $build/6_eco_failed.odb
  error "the ECO left setup, hold or limit violations after $rounds rounds"
}
