# Pin file of the block: every signal pin with its edge, layer and box in microns

read_db $::env(PIN_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDefUnits]

proc um {value} {
  return [format %.3f [expr {double($value) / $::units}]]
}

set lines {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    error "[$bterm getName] has [llength $bpins] pins, one box expected"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } else {
    error "[$bterm getName] is not on the die edge"
  }
  lappend lines [list [$bterm getName] $edge [[$box getTechLayer] getName] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# south and north pins west to east, west and east pins south to north
set lines [lsort -command {apply {{a b} {
  set edge_a [dict get {south 0 west 1 north 2 east 3} [lindex $a 1]]
  set edge_b [dict get {south 0 west 1 north 2 east 3} [lindex $b 1]]
  if {$edge_a != $edge_b} {
    return [expr {$edge_a - $edge_b}]
  }
  set axis [expr {[lindex $a 1] in {south north} ? 3 : 4}]
  return [expr {[lindex $a $axis] < [lindex $b $axis] ? -1 : ([lindex $a $axis] > [lindex $b $axis] ? 1 : 0)}]
}}} $lines]

set file [open $::env(PIN_FILE_OUT) w]
puts $file "# [$block getName] signal pins: name, edge, layer, box (x_min y_min x_max y_max) in um"
puts $file "# die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
foreach line $lines {
  puts $file [join $line " "]
}
close $file
puts "pin file: [llength $lines] pins in $::env(PIN_FILE_OUT)"
