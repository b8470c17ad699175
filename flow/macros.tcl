# SRAM columns flush with the north core edge, pin edges facing the streets

set macro_y [expr {$core_top - $macro_height}]
set columns [list [list $core_x MY]]
foreach x $pair_x {
  lappend columns [list [expr {$core_x + $x}] R0] [list [expr {$core_x + $x + $macro_width}] MY]
}
lappend columns [list [expr {$core_x + $core_width - $macro_width}] R0]

# Macro k holds beat bits 128k+127..128k, so the names in dictionary order go west to east
set macros [block_macros]
if {[llength $macros] != [llength $columns]} {
  error "[llength $macros] macros for [llength $columns] columns"
}
foreach inst $macros column $columns {
  lassign $column x orientation
  place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
