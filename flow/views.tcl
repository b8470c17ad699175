# Hand-off views of the routed block in one mode at one corner: Liberty timing model and resolved SDC,
# and in the functional session at the typical corner the LEF abstract
# One corner and mode a session, because with several corners loaded the fast model takes slow delays.

source [file dirname [info script]]/setup.tcl
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set views $::env(VIEWS_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_corner_liberty $corner
read_db $build/final.odb
# sign-off's extraction of this corner
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
set ::scan_en_free 0

# The model would count the neighbour's driving cell into every input arc, so it is written from the
# constraints less that line.
set sdc [expr {$mode eq "func" ? $func_sdc : $::env(SHIFT_SDC)}]
set file [open $sdc]
set text [read $file]
close $file
if {[regsub -all -line {^set_driving_cell .*$} $text {} text] != 1} {
  error "$sdc has no single set_driving_cell line"
}
set model_sdc $views/culantro_rpl_${mode}_${corner}_model.sdc
set file [open $model_sdc w]
puts $file $text
close $file
read_sdc $model_sdc
write_timing_model -library_name culantro_rpl_${mode}_$corner $views/culantro_rpl_${mode}_$corner.lib

read_sdc $sdc
write_sdc -digits 3 $views/culantro_rpl_${mode}_$corner.sdc

if {$corner eq "TT" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/culantro_rpl.lef
}
