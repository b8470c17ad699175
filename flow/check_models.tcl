# Liberty timing models of the block against its own timing at a few ports of each interface

set platform $::env(FLOW_HOME)/platforms/asap7
source [file dirname [info script]]/lib.tcl
set out_dir $::env(MODELS_DIR)
set failures 0

# Bounds (ps) on the model's error. An optimistic model hides a failure at the top, so it may be off by no more
# than the 5 ps that hold repair keeps above zero. A pessimistic one only costs margin, up to the 28 ps of setup
# uncertainty.
set optimistic_bound [expr {[info exists ::env(MODELS_OPTIMISTIC)] ? $::env(MODELS_OPTIMISTIC) : 5.0}]
set pessimistic_bound [expr {[info exists ::env(MODELS_PESSIMISTIC)] ? $::env(MODELS_PESSIMISTIC) : 28.0}]

set ports {
  tl_tx_valid tl_tx_data[0] tl_tx_data[1023] tl_tx_type[1] tl_tx_ready
  phy_tx_ready phy_tx_valid phy_tx_data[0] phy_tx_data[1023] phy_tx_last
  phy_sb_link_up phy_sb_retrain_req phy_sb_link_down
  phy_rx_valid phy_rx_data[0] phy_rx_data[1023] phy_rx_good phy_rx_ready
  tl_rx_ready tl_rx_valid tl_rx_data[0] tl_rx_data[1023] tl_rx_type[1]
  ring_in_valid ring_in_data[0] ring_in_data[15] ring_out_valid ring_out_data[0] ring_out_data[15]
  rst_n ring_rst_n
}
set scan_ports {scan_in[0] scan_in[37] scan_in[38] scan_in[39] scan_out[0] scan_out[37] scan_out[38] scan_out[39]}

proc need_file {path what} {
  global failures
  if {$path eq "" || ![file isfile $path]} {
    puts "FAIL inputs: $what '$path' is missing"
    incr failures
    return 0
  }
  return 1
}

# Each input is timed twice on the block: as sign-off times it, with the neighbour's driving cell on the pin's wire,
# and as the model was written, with a ramp of the same slew at the pin and no driver. The second pass shows
# whether a difference comes from the model or from how the pin's wire is timed (see the integration notes).
proc run_sessions {sets pass} {
  global out_dir
  set waiting $sets
  while {[llength $waiting]} {
    set batch [lrange $waiting 0 [expr {$::env(MODELS_JOBS) - 1}]]
    set waiting [lrange $waiting [llength $batch] end]
    set sessions {}
    foreach set $batch {
      set ::env(MODELS_SET) $set
      set ::env(MODELS_PASS) $pass
      file delete $out_dir/$set.$pass
      lappend sessions $set [open "|[info nameofexecutable] -no_init -threads $::env(MODELS_THREADS) -exit [info script] >& $out_dir/$set.$pass.log" w]
    }
    unset ::env(MODELS_SET) ::env(MODELS_PASS)
    foreach {set pipe} $sessions {
      catch {close $pipe}
    }
  }
}

# records of one session's file, or "" when it did not end its file
proc read_records {path} {
  if {![file isfile $path]} {
    return ""
  }
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  if {[lindex $lines end] ne "end"} {
    return ""
  }
  return [lrange $lines 0 end-1]
}

proc format_figure {value} {
  expr {$value eq "" ? "-" : [format %.2f $value]}
}

if {![info exists ::env(MODELS_SET)]} {
  file mkdir $out_dir
  # The tables go to a file of their own: printed by the timer's shell, long output came out garbled in a log
  set report [open $out_dir/report.txt w]
  set sets $::env(MODELS_SETS)
  set inputs_ok [need_file $::env(MODELS_NETLIST) "routed netlist"]
  foreach set $sets {
    lassign [split $set _] mode corner
    set inputs_ok [expr {[need_file $::env(MODELS_LIB_DIR)/culantro_rpl_$set.lib "model $set"] && $inputs_ok}]
    set inputs_ok [expr {[need_file $::env(MODELS_SPEF_DIR)/$corner.spef "parasitics of corner $corner"] && $inputs_ok}]
    set inputs_ok [expr {[need_file $::env(MODELS_SDC_$mode) "SDC of mode $mode"] && $inputs_ok}]
  }
  if {!$inputs_ok} {
    puts $report "FAIL models: inputs missing"
    close $report
    puts "FAIL models: inputs missing, see $out_dir/report.txt"
    exit 1
  }

  run_sessions $sets driver
  run_sessions $sets ramp

  foreach set $sets {
    set records [read_records $out_dir/$set.driver]
    set ramp_records [read_records $out_dir/$set.ramp]
    if {$records eq "" || $ramp_records eq ""} {
      puts $report "FAIL $set: a session stopped early or wrote nothing, see $out_dir/$set.driver.log and $set.ramp.log"
      puts $report ""
      incr failures
      continue
    }
    set ramp [dict create]
    foreach record $ramp_records {
      lassign $record port kind edge block
      dict set ramp "$port $kind $edge" $block
    }
    set head [lindex [lindex $records 0] 0]
    set rows {}
    set counts [dict create compared 0 explained 0 failed 0 wire 0]
    set worst_wire 0.0
    foreach record [lrange $records 1 end] {
      lassign $record port direction kind edge clock model block cause
      set ramp_block [expr {[dict exists $ramp "$port $kind $edge"] ? [dict get $ramp "$port $kind $edge"] : ""}]
      set ramp_shown [format %9s -]
      if {$model ne "" && $block ne ""} {
        # pessimism of the model: positive where the model is safe
        set difference [expr {$kind eq "min" ? $block - $model : $model - $block}]
        set ok [expr {$difference >= -$optimistic_bound && $difference <= $pessimistic_bound}]
        set shown [format %9.2f $difference]
      } else {
        set difference ""
        set ok [expr {$model eq "" && $block eq "" && $cause eq ""}]
        set shown [format %9s -]
        if {$cause eq "" && !$ok} {
          set cause [expr {$model eq "" ? "no model arc" : "no block path"}]
        }
      }
      set ramp_ok 0
      if {$direction eq "input" && $model ne "" && $ramp_block ne ""} {
        set ramp_difference [expr {$model - $ramp_block}]
        set ramp_ok [expr {$ramp_difference >= -$optimistic_bound && $ramp_difference <= $pessimistic_bound}]
        set ramp_shown [format %9.2f $ramp_difference]
      } elseif {$direction eq "input" && $block ne ""} {
        set cause [expr {$cause eq "" ? "no figure on a ramp" : $cause}]
      }
      set note ""
      if {!$ok && $cause in {exception sram}} {
        dict incr counts explained
        set note [dict get {exception "explained: set_max_delay, which the model leaves out" \
          sram "explained: through an SRAM, typical view only"} $cause]
      } elseif {!$ok && $cause eq "" && $direction eq "input" && $ramp_ok} {
        # the model agrees with the block on a ramp at the pin: the difference is the pin's wire under a driver
        dict incr counts explained
        dict incr counts wire
        set worst_wire [expr {min($worst_wire, $difference)}]
        set note "explained: the pin's wire, timed under the neighbour's driver in the block and on a ramp in the model"
      } elseif {!$ok} {
        dict incr counts failed
        set note "FAIL[expr {$cause ne "" ? ": $cause" : ""}]"
      } elseif {$cause eq "sram"} {
        set note "through an SRAM, typical view only"
      }
      if {$model eq "" && $block eq "" && $cause eq ""} {
        set note "no arc, no path"
      } else {
        dict incr counts compared
      }
      lappend rows [format "%-20s %-7s %-9s %9s %9s %s %s  %s" $port "$kind [dict get {rise ^ fall v} $edge]" \
        [expr {$clock eq "" ? "-" : $clock}] [format_figure $model] [format_figure $block] $shown $ramp_shown $note]
    }
    puts $report [string map {"; " "\n"} $head]
    puts $report "diff is the model's pessimism (model less block, block less model for the early output delay);\
 it fails below -$optimistic_bound or above $pessimistic_bound ps"
    puts $report "ramp diff: the same for an input, with the block timed on a ramp of the same slew at the pin, as the model was written"
    puts $report [format "%-20s %-7s %-9s %9s %9s %9s %9s  %s" port kind clock model block diff "ramp diff" note]
    puts $report [join $rows \n]
    set verdict [expr {[dict get $counts failed] ? "FAIL" : "PASS"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    puts $report [format "%s %s: %d figures compared, %d outside the bounds, of which %d explained (%d by the pin's wire,\
 the largest optimism %.2f ps)" $verdict $set [dict get $counts compared] \
      [expr {[dict get $counts failed] + [dict get $counts explained]}] [dict get $counts explained] \
      [dict get $counts wire] [expr {-$worst_wire}]]
    puts $report ""
  }
  set verdict "[expr {$failures ? "FAIL" : "PASS"}] models: [llength $sets] mode and corner sets, $failures failed"
  puts $report $verdict
  close $report
  puts "$verdict, tables in $out_dir/report.txt"
  exit [expr {$failures ? 1 : 0}]
}

# Model tables

proc group_end {text open} {
  set depth 0
  set length [string length $text]
  for {set at $open} {$at < $length} {incr at} {
    set char [string index $text $at]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        return $at
      }
    }
  }
  error "unbalanced group"
}

proc read_templates {text} {
  set head [string range $text 0 [string first "cell (" $text]]
  set templates {}
  foreach {all name body} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{([^\}]*)\}} $head] {
    set entry {}
    foreach key {variable_1 variable_2} {
      if {[regexp "$key\\s*:\\s*(\\w+)" $body -> value]} {
        dict set entry $key $value
      }
    }
    foreach key {index_1 index_2} {
      if {[regexp "$key\\s*\\(\\s*\"(\[^\"\]*)\"" $body -> value]} {
        dict set entry $key [split [string map {" " ""} $value] ,]
      }
    }
    dict set templates $name $entry
  }
  return $templates
}

# {related_pin timing_type early tables}, tables {name table}, table {variable_1 index_1 variable_2 index_2 rows}
proc pin_arcs {text templates pin} {
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    return {}
  }
  set open [string first "\{" $text $start]
  set body [string range $text $open [group_end [string range $text 0 [expr {$open + 200000}]] $open]]
  set arcs {}
  set at 0
  while {[set found [string first "timing()" $body $at]] >= 0} {
    set open [string first "\{" $body $found]
    set close [group_end $body $open]
    set timing [string range $body $open $close]
    set at $close
    regexp {related_pin\s*:\s*"([^"]*)"} $timing -> related
    regexp {timing_type\s*:\s*(\w+)} $timing -> type
    set early [regexp {sdf_cond\s*:} $timing]
    set tables {}
    foreach {all name template table} [regexp -all -inline {(\w+)\((\w+)\)\s*\{([^\{\}]*)\}} $timing] {
      set entry [dict get $templates $template]
      foreach key {index_1 index_2} {
        if {[regexp "$key\\s*\\(\\s*\"(\[^\"\]*)\"" $table -> value]} {
          dict set entry $key [split [string map {" " ""} $value] ,]
        }
      }
      regexp {values\s*\((.*)\)\s*;} $table -> values
      dict set entry rows [lmap row [regexp -all -inline {"[^"]*"} $values] {split [string map {"\"" "" " " ""} $row] ,}]
      dict set tables $name $entry
    }
    lappend arcs [list $related $type $early $tables]
  }
  return $arcs
}

proc pin_capacitance {text pin} {
  set start [string first "pin(\"$pin\")" $text]
  if {$start >= 0 && [regexp -start $start {capacitance\s*:\s*([-\d.eE]+)} $text -> value]} {
    return $value
  }
  return 0.0
}

# Linear between the two nearest index points, and beyond the ends along the end segment, as Liberty does
proc segment {index value} {
  set last [expr {[llength $index] - 1}]
  if {$last == 0} {
    return [list 0 0 0.0]
  }
  set low 0
  while {$low < $last - 1 && $value > [lindex $index $low+1]} {
    incr low
  }
  set x0 [lindex $index $low]
  set x1 [lindex $index $low+1]
  return [list $low [expr {$low + 1}] [expr {($value - $x0) / ($x1 - $x0)}]]
}

proc table_at {table point} {
  set rows [dict get $table rows]
  set first [dict get $point [dict get $table variable_1]]
  lassign [segment [dict get $table index_1] $first] row0 row1 row_part
  if {![dict exists $table variable_2]} {
    set values [concat {*}$rows]
    set v0 [lindex $values $row0]
    return [expr {$v0 + $row_part * ([lindex $values $row1] - $v0)}]
  }
  if {[llength $rows] != [llength [dict get $table index_1]] ||
      [llength [lindex $rows 0]] != [llength [dict get $table index_2]]} {
    error "table of [llength $rows] rows by [llength [lindex $rows 0]] does not fit its index"
  }
  set second [dict get $point [dict get $table variable_2]]
  lassign [segment [dict get $table index_2] $second] col0 col1 col_part
  set values {}
  foreach row [list $row0 $row1] {
    set v0 [lindex $rows $row $col0]
    lappend values [expr {$v0 + $col_part * ([lindex $rows $row $col1] - $v0)}]
  }
  return [expr {[lindex $values 0] + $row_part * ([lindex $values 1] - [lindex $values 0])}]
}

# The model's figure of one kind at one edge, or "" when the model has no such arc
proc model_figure {arcs clock_pin kind edge point} {
  set type [dict get {setup setup_rising hold hold_rising max rising_edge min rising_edge} $kind]
  set table [expr {$kind in {setup hold} ? "${edge}_constraint" : "cell_$edge"}]
  set early [expr {$kind eq "min"}]
  set values {}
  foreach arc $arcs {
    lassign $arc related arc_type arc_early tables
    if {$related ne $clock_pin || $arc_type ne $type || ($kind in {max min} && $arc_early != $early)} {
      continue
    }
    if {[dict exists $tables $table]} {
      lappend values [table_at [dict get $tables $table] $point]
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [expr {$kind eq "min" ? min([join $values ,]) : max([join $values ,])}]
}

# The block's own figures, read from the timing report

# {figure clock cause endpoint}; figure "" when no path is timed
proc block_figure {port kind edge} {
  set options [dict get {setup {-path_delay max} hold {-path_delay min} max {-path_delay max} min {-path_delay min}} $kind]
  set side [expr {$kind in {setup hold} ? "-${edge}_from" : "-${edge}_to"}]
  with_output_to_variable text [list report_checks $side [get_ports $port] {*}$options \
    -format full_clock_expanded -digits 3 -group_path_count 1]
  set worst ""
  set excepted 0
  foreach report [lrange [split [string map [list "Startpoint: " "\x01"] $text] "\x01"] 1 end] {
    set figure [report_figure $report $port $kind]
    if {[lindex $figure 3] eq "exception"} {
      set excepted 1
    }
    if {$worst eq "" || [lindex $figure 0] < [lindex $worst 0]} {
      set worst $figure
    }
  }
  if {$worst eq ""} {
    return [list "" "" "" ""]
  }
  # The worst path of another group may be a bounded crossing, which the model leaves out
  if {$excepted && [lindex $worst 3] eq ""} {
    lset worst 3 exception
  }
  return [lrange $worst 1 end]
}

# {slack figure clock cause endpoint} of one path report
proc report_figure {report port kind} {
  regexp {^(\S+)} $report -> start
  regexp {Endpoint: (\S+)} $report -> end
  set clock ""
  if {$kind in {setup hold}} {
    regexp {Endpoint: \S+\s*\([^)]*clocked by (\S+)\)} $report -> clock
  } else {
    regexp {^\S+\s*\([^)]*clocked by (\S+)\)} $report -> clock
  }
  set cause ""
  if {[regexp {\m(max_delay|min_delay)\M} $report]} {
    set cause exception
  } elseif {[regexp {\(fakeram_256x128\)} $report]} {
    set cause sram
  }
  set clock_port ""
  if {$clock ne ""} {
    set clock_port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  }
  set arrival_done 0
  set launch ""
  set capture ""
  set at_port ""
  set slack ""
  foreach line [split $report \n] {
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+) \((in|out)\)\s*$} $line -> delay time name direction]} {
      if {$name eq $port} {
        set at_port $time
      } elseif {$name eq $clock_port} {
        if {$arrival_done} {
          set capture $time
        } elseif {$launch eq ""} {
          set launch $time
        }
      }
    } elseif {[regexp {data arrival time} $line]} {
      set arrival_done 1
    } elseif {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> value]} {
      set slack $value
    }
  }
  set figure ""
  if {$cause ne "exception" && $slack ne "" && $at_port ne ""} {
    switch $kind {
      setup {
        if {$capture ne ""} {
          set figure [expr {$capture - ($at_port + $slack)}]
        }
      }
      hold {
        if {$capture ne ""} {
          set figure [expr {($at_port - $slack) - $capture}]
        }
      }
      default {
        if {$launch ne ""} {
          set figure [expr {$at_port - $launch}]
        }
      }
    }
  }
  if {$slack eq ""} {
    set slack 1e30
  }
  return [list $slack $figure $clock $cause $end]
}

proc port_slew {port side edge} {
  get_property [get_ports $port] slew_${side}_$edge
}

# In shift mode the SDC holds scan_en at 1. The timer then disables the clock gates' unconditional CLK to GCLK arc,
# since the conditional arc that SE = 1 selects has only a falling edge in the cell's Liberty, and every register
# behind a clock gate loses its clock: the datapath ports and the first and last flops of some chains show no path
# at all, and the SDC's mean-arrival reference registers are chosen among the others. Sign-off times those
# registers, and the model has their arcs. So in shift mode the block is timed with the constant on every leaf of
# the scan-enable tree but the clock gates' SE pins, which is what the gates do in shift (they are open), set before
# the SDC is read, and the SDC's own case analysis on the port is left out; scan_en itself starts no path, as with
# the constant on the port. Returns the SDC text to read.
proc hold_scan_enable_at_leaves {sdc_text} {
  if {[regsub -all -line {^set_case_analysis 1 \[get_ports scan_en\]\s*$} $sdc_text {} text] != 1} {
    error "the shift SDC has no single 'set_case_analysis 1 \[get_ports scan_en\]' line"
  }
  # leaves of the buffer tree, each with the value that scan_en = 1 gives it
  set leaves {}
  set nets [list [get_nets scan_en] 1]
  while {[llength $nets]} {
    lassign $nets net value
    set nets [lrange $nets 2 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]] $value
      } elseif {[regexp {^INV} $master]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]] [expr {!$value}]
      } else {
        lappend leaves $pin $value
      }
    }
  }
  set gates 0
  set held 0
  foreach {pin value} $leaves {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr gates
    } else {
      set_case_analysis $value $pin
      incr held
    }
  }
  if {!$held || !$gates} {
    error "scan-enable tree: $held leaf pins held and $gates clock gates found"
  }
  set_false_path -from [get_ports scan_en]
  puts "scan enable: held at $held leaf pins instead of the port, $gates clock gates left open"
  return $text
}

# One mode at one corner, in one of the two passes
set set $::env(MODELS_SET)
set pass $::env(MODELS_PASS)
lassign [split $set _] mode corner
set model_file $::env(MODELS_LIB_DIR)/culantro_rpl_$set.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
# Liberty's notes on output-pin timing groups
suppress_message STA 1212
read_corner_liberty $corner
read_verilog $::env(MODELS_NETLIST)
link_design culantro_rpl
read_spef $::env(MODELS_SPEF_DIR)/$corner.spef
set ::clock_tree_built 1
set ::scan_en_free 0

set file [open $::env(MODELS_SDC_$mode)]
set sdc_text [read $file]
close $file
set check_ports [expr {$mode eq "shift" ? [concat $ports $scan_ports] : $ports}]

if {$pass eq "ramp"} {
  # The constraints less the neighbour's driver on the data inputs, which then get a ramp of the slew that the
  # driver gave them in the first pass. The clocks keep their driver, so that both passes see the same tree.
  if {![regexp -line {^set_driving_cell (.*) \[all_inputs\]\s*$} $sdc_text -> driver_args] ||
      [regsub -all -line {^set_driving_cell .*$} $sdc_text {} ramp_text] != 1} {
    error "$::env(MODELS_SDC_$mode) has no single set_driving_cell line on all inputs"
  }
  if {$mode eq "shift"} {
    set ramp_text [hold_scan_enable_at_leaves $ramp_text]
  }
  set ramp_sdc $out_dir/$set.ramp.sdc
  set file [open $ramp_sdc w]
  puts $file $ramp_text
  close $file
  read_sdc $ramp_sdc
  set_clock_uncertainty 0 [all_clocks]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set_driving_cell {*}$driver_args [get_ports $clock_ports]
  set slews [read_records $out_dir/$set.slews]
  if {$slews eq ""} {
    error "$out_dir/$set.slews is missing or unfinished"
  }
  foreach record $slews {
    lassign $record port rise_min rise_max fall_min fall_max
    foreach {edge side value} [list rise min $rise_min rise max $rise_max fall min $fall_min fall max $fall_max] {
      set_input_transition -$edge -$side $value [get_ports $port]
    }
  }
  set file [open $out_dir/$set.ramp w]
  foreach record $slews {
    set port [lindex $record 0]
    foreach kind {setup hold} {
      foreach edge {rise fall} {
        puts $file [list $port $kind $edge [lindex [block_figure $port $kind $edge] 0]]
      }
    }
  }
  puts $file end
  close $file
  exit 0
}

if {$mode eq "shift"} {
  set driver_sdc $out_dir/$set.driver.sdc
  set file [open $driver_sdc w]
  puts $file [hold_scan_enable_at_leaves $sdc_text]
  close $file
  read_sdc $driver_sdc
} else {
  read_sdc $::env(MODELS_SDC_$mode)
}
# The block's hold margin at its ports, as sign-off times it (with the clock uncertainty), for the integration notes
set margins {}
foreach {side option} {inputs -from outputs -to} {
  set objects [expr {$side eq "inputs" ? [all_inputs -no_clocks] : [all_outputs]}]
  set path [lindex [find_timing_paths $option $objects -path_delay min -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "no hold path from or to the $side"
  }
  lappend margins [format "%s %.2f ps (%s to %s)" $side [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
# The model leaves the clock uncertainty to the top, so the block's figures are taken without it.
set_clock_uncertainty 0 [all_clocks]

set file [open $model_file]
set model [read $file]
close $file
set templates [read_templates $model]

# The model's delay arcs are nominal, and the top derates them as cell delays, so they are compared after the
# mode's own cell derate. Its setup and hold constraints already hold the derated paths.
set derate [dict create max 1.0 min 1.0]
foreach {all side value} [regexp -all -inline -line {^\s*set_timing_derate\s+-(early|late)\s+-cell_delay\s+([\d.]+)\s*$} $sdc_text] {
  dict set derate [expr {$side eq "late" ? "max" : "min"}] $value
}

# records: {port direction kind edge clock model block cause}
set records {}
set slews {}
foreach port $check_ports {
  set direction [get_property [get_ports $port] direction]
  set arcs [pin_arcs $model $templates $port]
  set kinds [expr {$direction eq "input" ? {setup hold} : {max min}}]
  if {$direction eq "input"} {
    lappend slews [list $port [port_slew $port min rise] [port_slew $port max rise] [port_slew $port min fall] \
      [port_slew $port max fall]]
  }
  foreach kind $kinds {
    foreach edge {rise fall} {
      lassign [block_figure $port $kind $edge] block clock cause endpoint
      set model_value ""
      set clock_port ""
      if {$clock ne ""} {
        set clock_port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
      } else {
        # No path in the block: the model is still read, so that an arc it has there fails the check as
        # "no block path" instead of passing unseen
        set type [dict get {setup setup_rising hold hold_rising max rising_edge min rising_edge} $kind]
        foreach arc $arcs {
          if {[lindex $arc 1] eq $type} {
            set clock_port [lindex $arc 0]
            foreach candidate [all_clocks] {
              if {[get_full_name [lindex [get_property $candidate sources] 0]] eq $clock_port} {
                set clock [get_name $candidate]
              }
            }
            break
          }
        }
      }
      if {$clock_port ne ""} {
        # Setup and the early output see the early clock, hold and the late output the late one
        set clock_side [expr {$kind in {setup min} ? "min" : "max"}]
        set point [dict create related_pin_transition [port_slew $clock_port $clock_side rise] \
          input_net_transition [port_slew $clock_port $clock_side rise]]
        if {$direction eq "input"} {
          dict set point constrained_pin_transition [port_slew $port [expr {$kind eq "setup" ? "max" : "min"}] $edge]
        } else {
          dict set point total_output_net_capacitance \
            [expr {[pin_capacitance $model $port] + [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $port] max]]}]
        }
        if {[catch {model_figure $arcs $clock_port $kind $edge $point} model_value]} {
          set cause "model table: $model_value"
          set model_value ""
        } elseif {$model_value ne "" && $kind in {max min}} {
          set model_value [expr {$model_value * [dict get $derate $kind]}]
        }
      }
      lappend records [list $port $direction $kind $edge $clock $model_value $block $cause]
    }
  }
}

set file [open $out_dir/$set.slews w]
puts $file [join [concat $slews end] \n]
close $file
set file [open $out_dir/$set.driver w]
puts $file [list "model check $mode $corner: [file tail $model_file] against the routed netlist with\
 [file tail $::env(MODELS_SPEF_DIR)]/$corner.spef (ps); output delays of the model times the cell derate\
 (late [dict get $derate max], early [dict get $derate min]); worst hold slack at the ports with the clock\
 uncertainty: [join $margins {, }]"]
puts $file [join [concat $records end] \n]
close $file
