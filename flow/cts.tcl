# Clock trees, SRAM clocks ahead of their registers, timing repair at both corners

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl
load_stage_corners 3_place
read_sdc $func_sdc
set_slow_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Clock latency of a pin at a corner, midway between early and late, in ps
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
  if {![regexp {\((?:clk|ring_clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin: $text"
  }
  return [expr {($early + $late) / 2.0}]
}

# Registers that launch into an SRAM, found through at most four gates
proc launching_registers {sram} {
  set nets {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
      lappend nets [$iterm getNet]
    }
  }
  set registers {}
  set seen {}
  for {set depth 0} {$depth < 5 && [llength $nets]} {incr depth} {
    set next {}
    foreach net [lsort -unique $nets] {
      set driver [driver_iterm $net]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[is_flop $inst]} {
        lappend registers $inst
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return $registers
}

# Clock nets from a register up to the root buffer that no clock gate stands behind, leaf first
proc free_clock_path {register} {
  set net [[$register findITerm CLK] getNet]
  set path {}
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    lappend path $net
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      set path {}
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  return $path
}

# SRAM clock pins leave the tree while it is built
set srams [block_macros]
foreach sram $srams {
  set pin [$sram findITerm clk]
  set root [$pin getNet]
  if {[[lindex [$root getBTerms] 0] getName] ne "clk"} {
    error "[$sram getName] is clocked from [$root getName], not from the clk port"
  }
  $pin disconnect
}

# trees
estimate_parasitics -placement
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set_max_transition $clock_max_slew -clock_path [all_clocks]
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L
estimate_parasitics -placement

# SRAM clocks
# Each SRAM clock pin gets its own buffer on the ungated part of the tree, far enough up that it leads the earliest
# register launching into the SRAM by the lead at the fast corner, which covers the SRAM's input hold.
set sram_buffer BUFx6f_ASAP7_75t_L
set report [open $build/4_cts_sram_clock.txt w]
puts $report "SRAM clock lead at the fast corner over its launching registers (ps)"
puts $report [format "%-5s %9s %8s %8s %10s %9s %s" sram registers earliest mean sram_clock lead_min tap]
set index 0
foreach sram $srams {
  set name [$sram getName]
  set pin_box [[$sram findITerm clk] getBBox]
  set earliest ""
  set nearest ""
  set total 0.0
  set registers [launching_registers $sram]
  foreach register $registers {
    set arrival [clock_arrival [$register getName]/CLK fast]
    set total [expr {$total + $arrival}]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
    lassign [$register getLocation] x y
    set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $register $distance]
    }
  }
  if {$earliest eq ""} {
    error "no register launches into $name"
  }
  set launch $earliest
  set register [lindex $nearest 0]
  set macro_box [$sram getBBox]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set x [expr {[$macro_box xMin] - [dbu [expr {$macro_halo + 1}]]}]
  } else {
    set x [expr {[$macro_box xMax] + [dbu [expr {$macro_halo + 1}]]}]
  }
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_buffer] "sram${index}_clock_buffer"]
  set net [odb::dbNet_create $block "sram${index}_clock"]
  [$buffer findITerm Y] connect $net
  [$sram findITerm clk] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach tap [free_clock_path $register] {
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $tap
    estimate_parasitics -placement
    set clock [clock_arrival $name/clk fast]
    if {$launch - $clock >= $sram_clock_lead} {
      break
    }
  }
  puts $report [format "%-5d %9d %8.1f %8.1f %10.1f %9.1f %s" $index [llength $registers] $launch \
    [expr {$total / [llength $registers]}] $clock [expr {$launch - $clock}] [$tap getName]]
  incr index
}
close $report
detailed_placement

# scan chains in clock order
estimate_parasitics -placement
reorder_scan_chains $build/scan_chains.txt $build/4_cts_scan_chains.txt fast
estimate_parasitics -placement
repair_design
detailed_placement

# timing repair behind the tree
# The SDC is read again so that the port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
puts "before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
functional_mode
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
shift_paths_free
estimate_parasitics -placement
repair_hold
detailed_placement
check_placement -verbose

# reports, in functional mode
set ::scan_en_free 0
read_sdc $func_sdc
estimate_parasitics -placement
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
save_stage 4_cts
