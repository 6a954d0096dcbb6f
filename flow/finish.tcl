set input_db 12_detail_route
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

# clock roots in SLVT, an ECO on the routed design
source [file join [file dirname [info script]] clock_roots.tcl]

filler_placement $fill_cells
global_connect
check_placement

# final files
# They are written ahead of extraction, which drops the router's patches.
file mkdir $build/final
write_db $build/final/final.odb
write_def $build/final/final.def
write_verilog -remove_cells $fill_cells $build/final/final.v
save_stage 13_final

