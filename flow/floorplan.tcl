# Floorplan: outline, macros, pins, taps, power grid, scan flops

source [file dirname [info script]]/setup.tcl
read_platform
read_verilog $netlist
link_design culantro_rpl

# outline
lassign $core_origin core_x core_y
set core_top [expr {$core_y + $core_height}]
set die_area [list 0 0 [expr {2 * $core_x + $core_width}] [expr {$core_top + $die_margin_top}]]
initialize_floorplan -site $row_site -die_area $die_area \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] $core_top]
source $platform/openRoad/make_tracks.tcl

source [file dirname [info script]]/macros.tcl
source [file dirname [info script]]/pins.tcl

# taps
# The vertical halo takes the rows out of the strip under the macros, which is kept for pin escapes
set strip [expr {$core_height - $macro_height}]
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $strip

source [file dirname [info script]]/pdn.tcl

source [file dirname [info script]]/scan.tcl
swap_scan_flops

save_stage 2_floorplan
