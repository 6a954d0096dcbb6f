set input_db 13_final
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
