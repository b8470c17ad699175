# Core outline from the synthesized base netlist, scan flops counted

source [file dirname [info script]]/setup.tcl
read_platform
read_verilog $netlist
link_design culantro_rpl

set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization 0.44
set aspect 3.5
set core_area [expr {$macro_area + $cell_area / $utilization}]
set height [expr {sqrt($core_area / $aspect)}]

# Rows from a row-grid origin; the core top must also land on the 0.048 um M4 grid for the macro pins
set row 0.27
set origin_rows 9
set rows [expr {8 * round(($origin_rows + $height / $row) / 8.0) - $origin_rows}]
set height [expr {$rows * $row}]
set width [expr {$core_area / $height}]
set step 0.216
set width [expr {round($width / $step) * $step}]

puts [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "core %.3f x %.3f um, %d rows, utilization %.2f%%" $width $height $rows \
  [expr {100.0 * $cell_area / ($width * $height - $macro_area)}]]
