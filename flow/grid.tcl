set input_db 4_taps
source [file join [file dirname [info script]] load.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2, a mesh on M5 and M6 over the L, and a mesh on M7 to M9 that carries the supplies to the
# block pins on M9. The notch blockage keeps every strap out of the notch.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $top_strap_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $top_strap_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays break the cut spacing on V6 and the wire rules on V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids
# The core's M5 straps run over every SRAM and meet its M4 supply pins there.
set ram_masters [lmap name $macro_masters { if {$name in $file_masters} continue; set name }]
define_pdn_grid -name sram -macro -cells $ram_masters -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

# register files
define_pdn_grid -name register_file -macro -cells $file_masters -voltage_domains CORE -halo $file_halo
add_pdn_stripe -grid register_file -layer M5 -width 0.12 -spacing 0.072 -pitch $file_strap_pitch -offset $file_m5_offset
add_pdn_stripe -grid register_file -layer M6 -width 0.288 -spacing 0.096 -pitch $file_strap_pitch -offset $file_m6_offset
add_pdn_stripe -grid register_file -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset $file_m7_offset
add_pdn_connect -grid register_file -layers {M4 M5}
add_pdn_connect -grid register_file -layers {M5 M6}
add_pdn_connect -grid register_file -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid register_file -layers {M7 M8}

pdngen
save_stage 5_grid
