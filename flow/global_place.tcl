set input_db 6_scan_swap
source [file join [file dirname [info script]] load.tcl]

global_placement -timing_driven -density $place_density
save_stage 7_global_place
