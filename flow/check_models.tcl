# Liberty timing models of the block against its own timing at every data port

set platform $::env(FLOW_HOME)/platforms/asap7
source [file dirname [info script]]/lib.tcl
set out_dir $::env(MODELS_DIR)
set failures 0

# Bounds (ps) on the model's error. An optimistic model hides a failure at the top, so it may be off by no more
# than the 5 ps that hold repair keeps above zero. A pessimistic one only costs margin, up to the 28 ps of setup
# uncertainty.
set optimistic_bound [expr {[info exists ::env(MODELS_OPTIMISTIC)] ? $::env(MODELS_OPTIMISTIC) : 5.0}]
set pessimistic_bound [expr {[info exists ::env(MODELS_PESSIMISTIC)] ? $::env(MODELS_PESSIMISTIC) : 28.0}]
set listed_worst 20

proc need_file {path what} {
  global failures
  if {$path eq "" || ![file isfile $path]} {
    puts "FAIL inputs: $what '$path' is missing"
    incr failures
    return 0
  }
  return 1
}

proc run_sessions {sets} {
  global out_dir
  set waiting $sets
  while {[llength $waiting]} {
    set batch [lrange $waiting 0 [expr {$::env(MODELS_JOBS) - 1}]]
    set waiting [lrange $waiting [llength $batch] end]
    set sessions {}
    foreach set $batch {
      set ::env(MODELS_SET) $set
      file delete $out_dir/$set.records
      lappend sessions $set [open "|[info nameofexecutable] -no_init -threads $::env(MODELS_THREADS) -exit [info script] >& $out_dir/$set.log" w]
    }
    unset ::env(MODELS_SET)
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

proc format_row {row} {
  lassign $row port kind edge clock model block difference note
  format "%-20s %-7s %-9s %9s %9s %9s  %s" $port "$kind [dict get {rise ^ fall v - {}} $edge]" \
    [expr {$clock eq "" ? "-" : $clock}] [format_figure $model] [format_figure $block] [format_figure $difference] $note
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

  run_sessions $sets

  foreach set $sets {
    set records [read_records $out_dir/$set.records]
    if {$records eq ""} {
      puts $report "FAIL $set: the session stopped early or wrote nothing, see $out_dir/$set.log"
      puts $report ""
      incr failures
      continue
    }
    set head [lindex [lindex $records 0] 0]
    set failed_rows {}
    set compared_rows {}
    set ports [dict create]
    set counts [dict create compared 0 outside 0 one_sided 0 neither 0]
    foreach record [lrange $records 1 end] {
      lassign $record port direction kind edge clock model block cause
      dict set ports $port 1
      if {$model ne "" && $block ne ""} {
        # pessimism of the model: positive where the model is safe
        set difference [expr {$kind eq "min" ? $block - $model : $model - $block}]
        set ok [expr {$difference >= -$optimistic_bound && $difference <= $pessimistic_bound}]
        set row [list $port $kind $edge $clock $model $block $difference [expr {$ok ? "" : "FAIL"}]]
        dict incr counts compared
        lappend compared_rows $row
        if {!$ok} {
          dict incr counts outside
          lappend failed_rows $row
        }
      } elseif {$model eq "" && $block eq "" && $cause eq ""} {
        dict incr counts neither
      } else {
        if {$cause eq ""} {
          set cause [expr {$model eq "" ? "no model arc" : "no block path"}]
        }
        dict incr counts one_sided
        lappend failed_rows [list $port $kind $edge $clock $model $block "" "FAIL: $cause"]
      }
    }
    set by_difference [lsort -real -index 6 $compared_rows]
    set failed [expr {[dict get $counts outside] + [dict get $counts one_sided]}]

    puts $report [string map {"; " "\n"} $head]
    puts $report "diff is the model's pessimism (model less block, block less model for the early output delay);\
 it fails below -$optimistic_bound or above $pessimistic_bound ps, and so does a figure that only one side has"
    set columns [format "%-20s %-7s %-9s %9s %9s %9s  %s" port kind clock model block diff note]
    foreach {title rows} [list "failures" $failed_rows \
      "the $listed_worst most optimistic figures" [lrange $by_difference 0 [expr {$listed_worst - 1}]] \
      "the $listed_worst most pessimistic figures" [lreverse [lrange $by_difference end-[expr {$listed_worst - 1}] end]]] {
      puts $report "$title ([llength $rows]):"
      if {[llength $rows]} {
        puts $report $columns
        puts $report [join [lmap row $rows {format_row $row}] \n]
      }
    }
    # a session that timed no figure has checked nothing
    if {![dict get $counts compared]} {
      incr failed
      puts $report "no figure compared"
    }
    set verdict [expr {$failed ? "FAIL" : "PASS"}]
    if {$failed} {
      incr failures
    }
    set extremes {}
    foreach {side row} [list optimism [lindex $by_difference 0] pessimism [lindex $by_difference end]] {
      if {$row eq ""} {
        lappend extremes "no $side"
      } else {
        lassign $row port kind edge
        lappend extremes [format "worst %s %.2f ps (%s %s %s)" $side [expr {$side eq "optimism" ? -[lindex $row 6] : [lindex $row 6]}] \
          $port $kind $edge]
      }
    }
    puts $report [format "%s %s: %d ports, %d figures compared, %d outside the bounds, %d on one side only,\
 %d with neither model arc nor block path; %s" $verdict $set [dict size $ports] [dict get $counts compared] \
      [dict get $counts outside] [dict get $counts one_sided] [dict get $counts neither] [join $extremes ", "]]
    puts $report ""
  }
  set verdict "[expr {$failures ? "FAIL" : "PASS"}] models: [llength $sets] mode and corner sets, $failures failed"
  puts $report $verdict
  close $report
  puts "$verdict, tables in $out_dir/report.txt"
  exit [expr {$failures ? 1 : 0}]
}

# Model tables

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

# Text of each pin group, up to the next pin or bus group. A bus group's own header then trails the pin before
# it, which holds no timing group.
proc model_pins {text} {
  set pins [dict create]
  set starts {}
  set at [string first "cell (" $text]
  while {[regexp -start $at -indices {\m(pin|bus)\("([^"]*)"\)} $text found kind name]} {
    lappend starts [lindex $found 0] [string range $text {*}$kind] [string range $text {*}$name]
    set at [expr {[lindex $found 1] + 1}]
  }
  lappend starts [string length $text] end ""
  foreach {start kind name} [lrange $starts 0 end-3] {next_start next_kind next_name} [lrange $starts 3 end] {
    if {$kind eq "pin"} {
      dict set pins $name [string range $text $start [expr {$next_start - 1}]]
    }
  }
  return $pins
}

# {related_pin timing_type early tables}, tables {name table}, table {variable_1 index_1 variable_2 index_2 rows}
proc pin_arcs {body templates} {
  set arcs {}
  set groups [lrange [split [string map [list "timing()" "\x01"] $body] "\x01"] 1 end]
  foreach timing $groups {
    set related ""
    set type ""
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

proc pin_capacitance {body} {
  if {[regexp {capacitance\s*:\s*([-\d.eE]+)} $body -> value]} {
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

# Report text of the worst path of each port, from the inputs (setup, hold) or to the outputs (max, min), at one
# edge of the port
proc worst_paths {ports kind edge} {
  set delay [dict get {setup max hold min max max min min} $kind]
  set option [expr {$kind in {setup hold} ? "-${edge}_from" : "-${edge}_to"}]
  set side [expr {$kind in {setup hold} ? "startpoint" : "endpoint"}]
  set worst [dict create]
  foreach end [find_timing_paths $option $ports -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
    set port [get_full_name [get_property $end $side]]
    set slack [get_property $end slack]
    if {![dict exists $worst $port] || $slack < [lindex [dict get $worst $port] 0]} {
      dict set worst $port [list $slack $end]
    }
  }
  # A path found is only valid until the next search, so it is reported at once
  set reports [dict create]
  dict for {port entry} $worst {
    lassign $entry slack end
    dict set reports $port [list $slack [path_report $end]]
  }

  # Each endpoint keeps only its own worst path, so an input whose registers also see another port may have
  # lost its worst path there. The port's own slack shows it, and such a port is timed again on its own.
  set again 0
  foreach port $ports {
    set name [get_full_name $port]
    set slack [get_property $port slack_${delay}_$edge]
    set timed [expr {[string is double -strict $slack] && $slack < 1e29}]
    if {[dict exists $reports $name] ? abs([lindex [dict get $reports $name] 0] - $slack) < 1e-3 : !$timed} {
      continue
    }
    incr again
    dict unset reports $name
    set worst ""
    foreach end [find_timing_paths $option $port -path_delay $delay -group_path_count 1] {
      if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
        set worst $end
      }
    }
    if {$worst ne ""} {
      dict set reports $name [list [get_property $worst slack] [path_report $worst]]
    }
  }
  puts "$kind $edge: [dict size $reports] ports with a path, $again timed one at a time ([clock format [clock seconds] -format %T])"
  dict map {name entry} $reports {lindex $entry 1}
}

proc path_report {end} {
  with_output_to_variable text [list sta::report_path_end $end]
  string range $text [string first "Startpoint: " $text] end
}

# {figure clock cause} of one path report; figure "" when the report gives none
proc report_figure {report port kind} {
  set clock ""
  if {$kind in {setup hold}} {
    regexp {Endpoint: \S+\s*\([^)]*clocked by (\S+)\)} $report -> clock
  } else {
    regexp {Startpoint: \S+\s*\([^)]*clocked by (\S+)\)} $report -> clock
  }
  set cause ""
  if {[regexp {\m(max_delay|min_delay)\M} $report]} {
    set cause "block path bounded by set_max_delay or set_min_delay"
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
  if {$cause eq "" && $slack ne "" && $at_port ne ""} {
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
  if {$figure eq "" && $cause eq ""} {
    set cause "path report not understood"
  }
  return [list $figure $clock $cause]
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

# One mode at one corner
set started [clock seconds]
set set $::env(MODELS_SET)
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
if {$mode eq "shift"} {
  set shift_sdc $out_dir/$set.sdc
  set file [open $shift_sdc w]
  puts $file [hold_scan_enable_at_leaves $sdc_text]
  close $file
  read_sdc $shift_sdc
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
set model_pins [model_pins $model]
unset model

# The model's delay arcs are nominal, and the top derates them as cell delays, so they are compared after the
# mode's own cell derate. Its setup and hold constraints already hold the derated paths.
set derate [dict create max 1.0 min 1.0]
foreach {all side value} [regexp -all -inline -line {^\s*set_timing_derate\s+-(early|late)\s+-cell_delay\s+([\d.]+)\s*$} $sdc_text] {
  dict set derate [expr {$side eq "late" ? "max" : "min"}] $value
}

# Data ports: every port but the clocks' own
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}
set data_ports [dict create]
foreach port [lsort -dictionary [lmap port [concat $inputs $outputs] {get_full_name $port}]] {
  dict set data_ports $port [get_property [get_ports $port] direction]
}

set report_options {-format full_clock_expanded -digits 3}
sta::parse_report_path_options check_models report_options full 0
set reports [dict create]
foreach kind {setup hold max min} {
  foreach edge {rise fall} {
    dict set reports $kind $edge [worst_paths [expr {$kind in {setup hold} ? $inputs : $outputs}] $kind $edge]
  }
}

# records: {port direction kind edge clock model block cause}
set records {}
foreach port [lsort -dictionary [dict keys $model_pins]] {
  if {![dict exists $data_ports $port] && $port ni $clock_ports} {
    lappend records [list $port - port - "" "" "" "model pin without a port"]
  }
}
set clock_slews [dict create]
dict for {port direction} $data_ports {
  if {[dict exists $model_pins $port]} {
    set body [dict get $model_pins $port]
    set arcs [pin_arcs $body $templates]
  } else {
    set body ""
    set arcs {}
    lappend records [list $port $direction port - "" "" "" "no pin in the model"]
  }
  foreach kind [expr {$direction eq "input" ? {setup hold} : {max min}}] {
    foreach edge {rise fall} {
      set block ""
      set clock ""
      set cause ""
      if {[dict exists $reports $kind $edge $port]} {
        lassign [report_figure [dict get $reports $kind $edge $port] $port $kind] block clock cause
      }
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
        if {![dict exists $clock_slews $clock_port $clock_side]} {
          dict set clock_slews $clock_port $clock_side [port_slew $clock_port $clock_side rise]
        }
        set clock_slew [dict get $clock_slews $clock_port $clock_side]
        set point [dict create related_pin_transition $clock_slew input_net_transition $clock_slew]
        if {$direction eq "input"} {
          dict set point constrained_pin_transition [port_slew $port [expr {$kind eq "setup" ? "max" : "min"}] $edge]
        } else {
          dict set point total_output_net_capacitance \
            [expr {[pin_capacitance $body] + [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $port] max]]}]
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

set file [open $out_dir/$set.records w]
puts $file [list "model check $mode $corner: [file tail $model_file] against the routed netlist with\
 [file tail $::env(MODELS_SPEF_DIR)]/$corner.spef (ps), at every data port; output delays of the model times the\
 cell derate (late [dict get $derate max], early [dict get $derate min]); worst hold slack at the ports with the\
 clock uncertainty: [join $margins {, }]"]
puts $file [join [concat $records end] \n]
close $file
puts "$set: [llength $records] records in [expr {[clock seconds] - $started}] s"
