# Port pins: four flit groups along the south edge, ring, reset and scan on the west edge

# A revision built in a frozen outline takes every pin from the base revision's pin file
if {[info exists ::env(PIN_FILE)] && $::env(PIN_FILE) ne ""} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set file [open $::env(PIN_FILE)]
  set placed 0
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    lassign $line name edge layer x_min y_min x_max y_max
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin file names $name, which the netlist does not have"
    }
    set bpin [odb::dbBPin_create $bterm]
    set box {}
    foreach value [list $x_min $y_min $x_max $y_max] {
      lappend box [expr {round($value * $units)}]
    }
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] {*}$box
    $bpin setPlacementStatus FIRM
    incr placed
  }
  close $file
  set ports [llength [[ord::get_db_block] getBTerms]]
  if {$placed != $ports} {
    error "$placed of $ports ports have a pin in $::env(PIN_FILE)"
  }
  return
}

proc track_near {layer axis coordinate} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set step [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set origin [lindex $step 0]
  set pitch [expr {[lindex $step 1] - $origin}]
  set index [expr {round(([dbu $coordinate] - $origin) / double($pitch))}]
  return [microns [expr {$origin + $index * $pitch}]]
}

# south edge
set south [ports_in_order $south_pin_order]
set pitch [expr {$core_width / [llength $south]}]
set index 0
foreach port $south {
  set layer [lindex $south_pin_layers [expr {$index % 2}]]
  set x [track_near $layer x [expr {$core_x + ($index + 0.5) * $pitch}]]
  place_pin -pin_name $port -layer $layer -location [list $x 0] -force_to_die_boundary
  incr index
}

# west edge
# Pins behind the west macro, above the strip, stay on M6 because its obstruction covers M1 to M4
set west [ports_in_order $west_pin_order]
set y [expr {$core_y + 0.5}]
set index 0
foreach port $west {
  set layer [lindex $west_pin_layers [expr {$index % 2}]]
  if {$y > $macro_y - $macro_halo} {
    set layer [lindex $west_pin_layers end]
  }
  set y [track_near $layer y $y]
  place_pin -pin_name $port -layer $layer -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + $west_pin_pitch}]
  incr index
}

set placed [expr {[llength $south] + [llength $west]}]
set ports [llength [[ord::get_db_block] getBTerms]]
if {$placed != $ports} {
  error "$placed of $ports ports have a pin place"
}
