# Floorplan and scan targets, checked on a placed DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(CHECK_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures 0

proc verdict {ok item detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc um {value} {
  global units
  return [expr {double($value) / $units}]
}

proc setup_value {name} {
  set text [read [set file [open $::env(CHECK_SETUP)]]]
  close $file
  if {![regexp -line "^set $name (.*)$" $text -> value]} {
    error "flow settings have no $name"
  }
  return [string trim $value "{} "]
}

# utilization
# Base netlist area with every plain flop counted as its scan twin, over the core less the SRAMs
set cell_area 0.0
set file [open $::env(CHECK_NETLIST)]
while {[gets $file line] >= 0} {
  if {![regexp {^\s*([A-Za-z]\w*)\s+\S} $line -> cell]} {
    continue
  }
  regsub {^DFFHQNx(\d)_} $cell {SDFHx\1_} cell
  set master [$db findMaster $cell]
  if {$master ne "NULL" && ![$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
close $file
# The core comes from the settings, because the rows stop short of the SRAMs at the core edges
lassign [setup_value core_origin] core_x core_y
set core [odb::Rect]
$core init [expr {round($core_x * $units)}] [expr {round($core_y * $units)}] \
  [expr {round(($core_x + [setup_value core_width]) * $units)}] [expr {round(($core_y + [setup_value core_height]) * $units)}]
set rows [$block getCoreArea]
set die [$block getDieArea]
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
# A netlist placed in an outline that another netlist set is measured, with no target of its own
set detail [format "%.2f%% (%.1f um2 of cells, core %.1f um2, SRAMs %.1f um2)" \
  $utilization $cell_area $core_area $macro_area]
if {$::env(CHECK_UTILIZATION) eq "measured"} {
  verdict [expr {$cell_area > 0 && $utilization < 100.0}] utilization "$detail, measured in the frozen outline"
} else {
  set target $::env(CHECK_UTILIZATION)
  verdict [expr {$cell_area > 0 && abs($utilization - $target) <= 1.5}] utilization "$detail, target $target +-1.5"
}

# outline
set ratio [expr {double([$core dx]) / [$core dy]}]
set ok [expr {[$rows yMin] == [$core yMin] && [$rows yMax] == [$core yMax] && [$rows xMin] >= [$core xMin] &&
  [$rows xMax] <= [$core xMax] && abs($ratio - 3.5) < 0.1 && [$core xMax] < [$die xMax] && [$core yMax] < [$die yMax]}]
verdict $ok outline [format "core %.3f x %.3f um (ratio %.2f), rows from %.3f to %.3f um high" \
  [um [$core dx]] [um [$core dy]] $ratio [um [$rows yMin]] [um [$rows yMax]]]

# macros
# West to east: a single facing east, three back-to-back pairs, a single facing west, all flush north
set columns {}
foreach inst $macros {
  lappend columns [list [[$inst getBBox] xMin] $inst]
}
set columns [lsort -integer -index 0 $columns]
set expected {MY R0 MY R0 MY R0 MY R0}
set problems {}
if {[llength $macros] != 8} {
  lappend problems "[llength $macros] macros"
}
foreach column $columns orientation $expected {
  lassign $column x inst
  if {$inst eq ""} {
    break
  }
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orientation} {
    lappend problems "[$inst getName] is [$inst getOrient], not $orientation"
  }
  if {[$box yMax] != [$core yMax]} {
    lappend problems "[$inst getName] top at [um [$box yMax]], core top at [um [$core yMax]]"
  }
  if {![$inst isFixed]} {
    lappend problems "[$inst getName] is not fixed"
  }
}
set first [[lindex $columns 0 1] getBBox]
set last [[lindex $columns end 1] getBBox]
if {[$first xMin] != [$core xMin] || [$last xMax] != [$core xMax]} {
  lappend problems "the single macros do not stand at the core edges"
}
foreach pair {{1 2} {3 4} {5 6}} {
  lassign $pair west east
  if {[[lindex $columns $west 1] getBBox] ne "" &&
      [[[lindex $columns $west 1] getBBox] xMax] != [[[lindex $columns $east 1] getBBox] xMin]} {
    lappend problems "macros $west and $east do not abut"
  }
}
verdict [expr {[llength $problems] == 0}] macros [expr {[llength $problems] ? [join $problems "; "] : "8 upright, flush north, pairs back to back"}]

# keep-outs
# No cell within the halo of a pin edge, nor in the strip under a macro
set halo [expr {round([setup_value macro_halo] * $units)}]
set zones {}
foreach inst $macros {
  set box [$inst getBBox]
  set west [expr {[$inst getOrient] eq "R0" ? $halo : 0}]
  set east [expr {[$inst getOrient] eq "MY" ? $halo : 0}]
  lappend zones [list [expr {[$box xMin] - $west}] [$core yMin] [expr {[$box xMax] + $east}] [$box yMax]]
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach zone $zones {
    lassign $zone x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      lappend intruders [$inst getName]
      break
    }
  }
}
verdict [expr {[llength $intruders] == 0}] keep-outs \
  "[llength $intruders] cells inside macro halos or the strip [lrange $intruders 0 4]"

# pins
set names {}
foreach bterm [$block getBTerms] {
  lappend names [$bterm getName]
}
proc expand {patterns names} {
  set ordered {}
  foreach pattern $patterns {
    lappend ordered {*}[lsort -dictionary [lsearch -all -inline -glob $names $pattern]]
  }
  return $ordered
}
set south_order [expand {
  tl_tx_valid tl_tx_ready tl_tx_data* tl_tx_last tl_tx_type*
  phy_tx_valid phy_tx_ready phy_tx_data* phy_tx_last
  phy_sb_retrain_req phy_sb_link_up phy_sb_link_down clk
  phy_rx_valid phy_rx_ready phy_rx_data* phy_rx_last phy_rx_good
  tl_rx_valid tl_rx_ready tl_rx_data* tl_rx_last tl_rx_type*
} $names]
set west_set [lsort [expand {ring_clk ring_rst_n ring_in_* ring_out_* rst_n scan_en scan_in* scan_out*} $names]]
set south {}
set west {}
set problems {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] isSpecial]} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend problems "[$bterm getName] has no single placed pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box yMin] == [$die yMin]} {
    lappend south [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName] $layer]
  } elseif {[$box xMin] == [$die xMin]} {
    lappend west [list [$bterm getName] $layer [[$box getTechLayer] getDirection]]
  } else {
    lappend problems "[$bterm getName] is on the north or east edge or off the edges"
  }
}
set south [lsort -integer -index 0 $south]
set placed_order {}
set previous ""
foreach pin $south {
  lassign $pin x name layer
  lappend placed_order $name
  if {$layer ni {M5 M7}} {
    lappend problems "$name on $layer"
  }
  if {$layer eq $previous} {
    lappend problems "$name repeats $layer"
  }
  set previous $layer
  if {$name eq "clk" && abs([um $x] - [um [expr {([$die xMin] + [$die xMax]) / 2}]]) > 2.0} {
    lappend problems "clk at [um $x] um, not at the centre"
  }
}
if {$placed_order ne $south_order} {
  lappend problems "south pins out of group order"
}
foreach pin $west {
  lassign $pin name layer direction
  if {$direction ne "HORIZONTAL"} {
    lappend problems "$name on $layer"
  }
}
if {[lsort [lmap pin $west {lindex $pin 0}]] ne $west_set} {
  lappend problems "west pins are not the ring, reset and scan ports"
}
verdict [expr {[llength $problems] == 0}] pins \
  [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : "[llength $south] south on M5/M7 in group order, [llength $west] west"}]

# supply pins
set problems {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set layers {}
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  if {[lsort -unique $layers] ne "M9"} {
    lappend problems "$name pins on {[lsort -unique $layers]}"
  }
}
verdict [expr {[llength $problems] == 0}] supply-pins [expr {[llength $problems] ? [join $problems "; "] : "VDD and VSS on M9"}]

# routing layers
set problems {}
foreach name {signal_layers clock_layers} {
  set range [setup_value $name]
  if {![regexp {^M(\d)-M(\d)$} $range -> low high] || $low < 1 || $high != 7} {
    lappend problems "$name is $range"
  }
}
set file [open $::env(CHECK_DEF)]
set text [read $file]
close $file
set nets_start [string first "\nNETS " $text]
set nets_end [string first "\nEND NETS" $text]
if {$nets_start < 0 || $nets_end < 0} {
  lappend problems "the DEF has no NETS section"
} elseif {[regexp {(ROUTED|NEW) M[89]\M} [string range $text $nets_start $nets_end]]} {
  lappend problems "signal wires above M7"
}
verdict [expr {[llength $problems] == 0}] routing-layers [expr {[llength $problems] ? [join $problems "; "] : "signal and clock on M1 to M7 at most"}]

# scan chains
# Each chain is traced from scan_in through SI and QN to scan_out, whatever the chain file says
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      break
    }
    set cell [[[$iterm getInst] getMaster] getName]
    if {[regexp {^ICG} $cell]} {
      set net [[[$iterm getInst] findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $cell]} {
      set net [[[$iterm getInst] findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

proc sync_first_stage {inst} {
  set own [clock_of $inst]
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth <= 3} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [set iterm [driver $net]] eq "NULL"} {
        continue
      }
      set source [$iterm getInst]
      if {[regexp {^(SDF|DFF)} [[$source getMaster] getName]]} {
        if {[clock_of $source] ne $own} {
          return 1
        }
        continue
      }
      foreach input [$source getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

# A net and the nets that buffers and inverters on it drive, as repair may split a chain link
proc reach {net} {
  set nets [list $net]
  for {set k 0} {$k < [llength $nets]} {incr k} {
    foreach iterm [[lindex $nets $k] getITerms] {
      set cell [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $cell]} {
        set out [[[$iterm getInst] findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $nets
}

set problems {}
set chained 0
for {set chain 0} {$chain < 40} {incr chain} {
  set want [expr {$chain < 38 ? "clk" : "ring_clk"}]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend problems "scan_in\[$chain\] missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set last ""
  while 1 {
    set next {}
    foreach reached [reach $net] {
      foreach iterm [$reached getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend next [$iterm getInst]
        }
      }
    }
    if {[llength $next] > 1} {
      lappend problems "chain $chain forks after [llength $next] flops"
      break
    }
    if {[llength $next] == 0} {
      break
    }
    set last [lindex $next 0]
    lappend clocks [clock_of $last]
    incr length
    set net [[$last findITerm QN] getNet]
    if {$net eq "NULL" || $length > 20000} {
      break
    }
  }
  # the chain ends on scan_out, directly or through buffers
  set reached 0
  if {$net ne "NULL"} {
    foreach candidate [reach $net] {
      foreach bt [$candidate getBTerms] {
        if {[$bt getName] eq "scan_out\[$chain\]"} {
          set reached 1
        }
      }
    }
  }
  if {!$reached} {
    lappend problems "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$length == 0 || $length > 450} {
    lappend problems "chain $chain has $length flops"
  }
  if {[lsort -unique $clocks] ne $want} {
    lappend problems "chain $chain runs on {[lsort -unique $clocks]}, not $want"
  }
  if {$last ne "" && [sync_first_stage $last]} {
    lappend problems "chain $chain ends on synchronizer stage [$last getName]"
  }
  incr chained $length
}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[regexp {^SDF} $cell]} {
    incr scan_flops
  } elseif {[regexp {^DFF} $cell]} {
    incr plain_flops
  }
}
if {$chained != $scan_flops || $plain_flops != 0} {
  lappend problems "$chained flops on chains of $scan_flops scan flops, $plain_flops plain flops left"
}
verdict [expr {[llength $problems] == 0}] scan \
  [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : "40 chains, $chained flops, at most 450 a chain, clocks apart"}]

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
