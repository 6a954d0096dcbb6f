source [file join [file dirname [info script]] handoff_corners.tcl]
set input_db 13_final
source [file join [file dirname [info script]] load.tcl]

read_spef $::env(HANDOFF_SPEF)
set corner $::env(FLOW_CORNERS)
write_timing_model -corner $corner -library_name helmsley_p2p_$corner $::env(HANDOFF_LIBERTY)
