set input_db 3_pins
source [file join [file dirname [info script]] load.tcl]

# The halo cuts the rows around each macro, so no cell stands against its pins.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 4_taps
