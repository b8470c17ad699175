# Filler cells in every row gap, then supply connections for all cells

source [file dirname [info script]]/setup.tcl
load_stage 5_2_route

filler_placement $filler_cells
global_connect
check_placement -verbose
save_stage 5_3_fill
