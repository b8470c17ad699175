# Clock tree and cell mix checks on a routed block

set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir $::env(CLOCKS_DIR)
set corners {SS TT FF}
set fast_corner FF
set failures 0

proc verdict {ok item detail} {
  global failures report
  set line "[expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
  puts $line
  lappend report $line
  if {!$ok} {
    incr failures
  }
}

proc figure {name value} {
  global figures
  lappend figures [format "FIGURE %s %.2f" $name $value]
}

proc need_file {path what} {
  if {$path eq "" || ![file isfile $path]} {
    verdict 0 inputs "$what '$path' is missing"
    return 0
  }
  return 1
}

proc read_lefs {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
}

proc finish {} {
  global failures report figures out_file
  set file [open $out_file w]
  puts $file [join [concat $report $figures] \n]
  close $file
  exit [expr {$failures ? 1 : 0}]
}

set report {}
set figures {}

if {![info exists ::env(CLOCKS_MODE)]} {
  # Cell mix of the netlist, then one session per mode, run side by side
  set out_file $out_dir/cells.txt
  file mkdir $out_dir
  set modes $::env(CLOCKS_MODES)
  set inputs_ok [need_file $::env(CLOCKS_DEF) "routed DEF"]
  set inputs_ok [expr {[need_file $::env(CLOCKS_NETLIST) netlist] && $inputs_ok}]
  foreach mode $modes {
    set inputs_ok [expr {[need_file $::env(CLOCKS_SDC_$mode) "SDC of mode $mode"] && $inputs_ok}]
  }
  if {[info exists ::env(CLOCKS_SPEF_DIR)] && $::env(CLOCKS_SPEF_DIR) ne ""} {
    foreach corner $corners {
      set inputs_ok [expr {[need_file $::env(CLOCKS_SPEF_DIR)/$corner.spef "parasitics of corner $corner"] && $inputs_ok}]
    }
  }
  if {!$inputs_ok} {
    finish
  }

  # SLVT share
  # Fillers, decaps and tap cells have no function and are left out of the count.
  read_lefs
  set db [ord::get_db]
  set kinds [dict create R 0 L 0 SL 0]
  set physical 0
  set macros 0
  set unknown {}
  set file [open $::env(CLOCKS_NETLIST)]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(} $line -> cell name] ||
        $cell in {module input output inout wire assign}} {
      continue
    }
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      lappend unknown $cell
    } elseif {[$master isBlock]} {
      incr macros
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      incr physical
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt]} {
      dict incr kinds $vt
    } else {
      lappend unknown $cell
    }
  }
  close $file
  set cells [tcl::mathop::+ {*}[dict values $kinds]]
  verdict [expr {![llength $unknown] && $cells > 0 && $macros == 8}] netlist \
    [format "%d standard cells (%d RVT, %d LVT, %d SLVT), %d SRAMs, %d fillers, decaps and taps left out%s" \
      $cells [dict get $kinds R] [dict get $kinds L] [dict get $kinds SL] $macros $physical \
      [expr {[llength $unknown] ? ", cells of no kit library: [lrange [lsort -unique $unknown] 0 9]" : ""}]]
  if {$cells > 0} {
    set share [expr {100.0 * [dict get $kinds SL] / $cells}]
    verdict [expr {$share <= 25.0}] slvt_share [format "%.2f%% of standard cells, limit 25%%" $share]
    figure slvt_share_pct $share
  }

  # modes
  set sessions {}
  foreach mode $modes {
    set ::env(CLOCKS_MODE) $mode
    set ::env(CLOCKS_CELLS) $cells
    set log $out_dir/$mode.log
    file delete $out_dir/$mode.txt
    lappend sessions $mode [open "|[info nameofexecutable] -no_init -threads $::env(CLOCKS_THREADS) -exit [info script] >& $log" w]
  }
  unset ::env(CLOCKS_MODE)
  foreach {mode pipe} $sessions {
    set status [catch {close $pipe} message]
    if {![file isfile $out_dir/$mode.txt]} {
      verdict 0 $mode "session wrote no report ([string trim $message]), see $out_dir/$mode.log"
      continue
    }
    set file [open $out_dir/$mode.txt]
    set lines [split [string trim [read $file]] \n]
    close $file
    set ended 0
    set mode_failures 0
    foreach line $lines {
      if {[string match FIGURE* $line]} {
        lappend figures $line
      } elseif {[regexp {^(PASS|FAIL) } $line -> word]} {
        lappend report $line
        if {$word eq "FAIL"} {
          incr failures
          incr mode_failures
        }
        if {[string match "* end: *" $line]} {
          set ended 1
        }
      } else {
        lappend report $line
      }
    }
    if {!$ended || ($status && !$mode_failures)} {
      verdict 0 $mode "session stopped early (exit [expr {$status ? "non-zero" : 0}]), see $out_dir/$mode.log"
    }
  }

  set file [open $out_dir/report.txt w]
  puts $file [join [concat $report $figures] \n]
  close $file
  puts [join $figures \n]
  puts "[expr {$failures ? "FAIL" : "PASS"}] clocks: $failures failed, report $out_dir/report.txt"
  finish
}

# One mode at every corner
set mode $::env(CLOCKS_MODE)
set out_file $out_dir/$mode.txt
lappend report "mode $mode"
read_lefs
# Liberty's notes on output-pin timing groups and on arcs that differ between the kit's corners
suppress_message STA 1212
suppress_message STA 1111
define_corners {*}$corners
foreach corner $corners {
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
    }
  }
  # The SRAM has a typical view only, so every corner reads that one.
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
}
read_def $::env(CLOCKS_DEF)
set block [ord::get_db_block]

# netlist against the layout
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    incr placed
  }
}
verdict [expr {$placed == $::env(CLOCKS_CELLS)}] layout \
  "$placed standard cells in [file tail $::env(CLOCKS_DEF)], $::env(CLOCKS_CELLS) in the netlist"

# parasitics
if {[info exists ::env(CLOCKS_SPEF_DIR)] && $::env(CLOCKS_SPEF_DIR) ne ""} {
  foreach corner $corners {
    set spef $::env(CLOCKS_SPEF_DIR)/$corner.spef
    set file [open $spef]
    set divider /
    while {[gets $file line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      if {[string match *NAME_MAP* $line]} {
        break
      }
    }
    close $file
    sta::set_path_divider $divider
    read_spef -corner $corner $spef
    sta::set_path_divider /
  }
  set source "extracted, [file normalize $::env(CLOCKS_SPEF_DIR)]/CORNER.spef"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set source "estimated from the placement with the platform's RC"
}
lappend report "parasitics $source"

# The SDC measures the mean arrival for its port budgets, so it is read after the parasitics.
set ::clock_tree_built 1
read_sdc $::env(CLOCKS_SDC_$mode)

if {[info exists ::env(CLOCKS_SPEF_DIR)] && $::env(CLOCKS_SPEF_DIR) ne ""} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {[regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    # Pin names stand one a line between the count and the next 'Found' line.
    set names {}
    set listing 0
    foreach line [split $text \n] {
      if {[regexp {^Found \d+ unannotated drivers} [string trim $line]]} {
        set listing 1
      } elseif {[string match Found* [string trim $line]]} {
        set listing 0
      } elseif {$listing && [string trim $line] ne ""} {
        lappend names [string trim $line]
      }
    }

    # An output pin that drives nothing, such as a full adder's unused carry, has no wire and nothing to
    # time, so it is named but not counted. A name that does not resolve counts as a miss.
    set loaded {}
    set unloaded {}
    foreach name $names {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        lappend loaded $name
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                         || [llength [get_ports -quiet -of_objects $net]])} {
        lappend loaded $name
      } else {
        lappend unloaded $name
      }
    }
    if {[llength $names] != $unannotated} {
      verdict 0 parasitics "$unannotated unannotated drivers counted, [llength $names] read from the report"
    } else {
      verdict [expr {[llength $loaded] == 0}] parasitics [format "%d nets without parasitics%s%s" \
        [llength $loaded] [expr {[llength $loaded] ? ": [lrange $loaded 0 9]" : ""}] \
        [expr {[llength $unloaded] ? ", and [llength $unloaded] driver pins without a load left out: [lrange $unloaded 0 9]" : ""}]]
    }
  } else {
    verdict 0 parasitics "no annotation count in: [string range $text 0 200]"
  }
}

# Clock arrival at a pin, midway between early and late so that the OCV derates cancel (ps)
proc arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# flop clock pins
# OpenSTA passes no rising edge through a clock gate whose SE pin a case analysis holds at 1, as shift mode
# does, so arrivals are read with scan_en free. The gate's delay does not depend on SE.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
set sinks {}
foreach clock {clk ring_clk} {
  set period [get_property [get_clocks $clock] period]
  dict set periods $clock $period
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    dict set sinks $clock [get_name [$pin instance]] $pin
  }
  if {![dict exists $sinks $clock]} {
    verdict 0 $clock "no flop clock pins found"
    continue
  }
  set missing 0
  foreach corner $corners {
    foreach {name pin} [dict get $sinks $clock] {
      set time [arrival $pin $clock $corner]
      if {$time eq ""} {
        incr missing
      } else {
        dict set arrivals $clock $corner $name $time
      }
    }
  }
  verdict [expr {$missing == 0}] $clock \
    "[dict size [dict get $sinks $clock]] flops, period $period ps, $missing arrivals not found"
}

if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# port registers
# Constrained paths from every data input and to every output, so case analysis and false paths are honoured.
set ports {}
set other 0
set ends [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 10000000 -endpoint_path_count 1]
foreach end $ends {
  lappend ports [get_name [[$end pin] instance]]
}
set ends [find_timing_paths -to [all_outputs] -group_path_count 10000000 -endpoint_path_count 100 \
  -unique_paths_to_endpoint]
foreach end $ends {
  set start [get_property $end startpoint]
  if {[$start is_top_level_port]} {
    incr other
  } else {
    lappend ports [get_name [$start instance]]
  }
}
set ports [lsort -unique $ports]
set port_registers {}
foreach clock {clk ring_clk} {
  dict set port_registers $clock {}
  foreach name $ports {
    if {[dict exists $sinks $clock $name]} {
      dict lappend port_registers $clock $name
    }
  }
}
lappend report [format "port registers: %d on clk, %d on ring_clk, %d port-to-port paths" \
  [llength [dict get $port_registers clk]] [llength [dict get $port_registers ring_clk]] $other]
verdict [expr {[llength [dict get $port_registers clk]] > 0}] port_registers "port registers on clk found"

# insertion delay, skew and port registers against the mean
foreach clock {clk ring_clk} {
  if {![dict exists $arrivals $clock]} {
    continue
  }
  set period [dict get $periods $clock]
  set window [expr {max(0.05 * $period, 30.0)}]
  foreach corner $corners {
    set times [dict values [dict get $arrivals $clock $corner]]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend report [format "%s %s %s insertion min %.1f mean %.1f max %.1f skew %.1f ps (%d flops)" \
      $clock $mode $corner $low $mean $high [expr {$high - $low}] [llength $times]]
    set key ${clock}_${mode}_$corner
    figure clock_insertion_min_${key}_ps $low
    figure clock_insertion_mean_${key}_ps $mean
    figure clock_insertion_max_${key}_ps $high
    figure clock_skew_${key}_ps [expr {$high - $low}]

    set worst 0.0
    set worst_name "none"
    set outside 0
    foreach name [dict get $port_registers $clock] {
      set offset [expr {[dict get $arrivals $clock $corner $name] - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name $name
      }
      if {abs($offset) > $window} {
        incr outside
      }
    }
    if {![llength [dict get $port_registers $clock]]} {
      continue
    }
    verdict [expr {$outside == 0}] "port registers $key" \
      [format "%d of %d outside +-%.1f ps (5%% of %.0f ps, at least 30 ps), worst %+.1f ps (%+.2f%%) at %s" \
        $outside [llength [dict get $port_registers $clock]] $window $period $worst \
        [expr {100.0 * $worst / $period}] $worst_name]
    figure port_register_offset_${key}_ps [expr {abs($worst)}]
    figure port_register_offset_${key}_pct [expr {100.0 * abs($worst) / $period}]
  }
}

# SRAM clock lead at the fast corner
set leads {}
set srams {}
foreach cell [get_cells -filter "ref_name == fakeram_256x128" *] {
  lappend srams [list [get_full_name $cell] $cell]
}
foreach pair [lsort -dictionary -index 0 $srams] {
  lassign $pair sram cell
  set inputs {}
  set clock_pin ""
  foreach pin [get_pins -of_objects $cell] {
    if {[regexp {^(addr_in|wd_in)\[|^(we_in|ce_in)$} [get_name $pin]]} {
      lappend inputs $pin
    } elseif {[get_name $pin] eq "clk"} {
      set clock_pin $pin
    }
  }
  set sram_time [expr {$clock_pin eq "" ? "" : [arrival $clock_pin clk $fast_corner]}]
  set ends [find_timing_paths -to $inputs -group_path_count 10000000 -endpoint_path_count 1000 \
    -unique_paths_to_endpoint -scenes $fast_corner]
  set launchers {}
  foreach end $ends {
    set start [get_property $end startpoint]
    if {![$start is_top_level_port] && [dict exists $sinks clk [get_name [$start instance]]]} {
      dict set launchers [get_name [$start instance]] 1
    }
  }
  set times [lmap name [dict keys $launchers] { dict get $arrivals clk $fast_corner $name }]
  if {$sram_time eq "" || ![llength $times] || [llength $inputs] != 138} {
    verdict 0 "sram $sram" "clock arrival '$sram_time', [llength $inputs] input pins, [llength $times] launching flops"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set lead [expr {$mean - $sram_time}]
  lappend leads $lead
  verdict [expr {$lead >= 40.0}] "sram lead $mode $sram" \
    [format "clock %.1f ps, %d launching flops at mean %.1f ps (earliest %.1f), lead %.1f ps, target 40 ps" \
      $sram_time [llength $times] $mean [tcl::mathfunc::min {*}$times] $lead]
}
verdict [expr {[llength $leads] == 8}] "sram count $mode" "[llength $leads] SRAMs measured of 8"
if {[llength $leads]} {
  figure sram_clock_lead_min_${mode}_${fast_corner}_ps [tcl::mathfunc::min {*}$leads]
}

lappend report "PASS $mode end: every step ran"
finish
