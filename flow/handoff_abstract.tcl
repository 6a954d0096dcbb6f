set input_db 13_final
source [file join [file dirname [info script]] load.tcl]

write_abstract_lef $::env(HANDOFF_LEF)
