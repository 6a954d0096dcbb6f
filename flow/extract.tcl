source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# cut resistance
# The kit's technology LEF gives the cuts no resistance. Each takes the platform's value per cut, which its RC
# script gives in kilohms, as sign-off's extraction does.
set stream [open $platform_dir/setRC.tcl]
set cuts 0
foreach line [split [read $stream] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
        incr cuts
    }
}
close $stream
if {!$cuts} { error "no cut resistance in $platform_dir/setRC.tcl" }

define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF).part
file rename -force $::env(EXTRACT_SPEF).part $::env(EXTRACT_SPEF)
puts "wrote $::env(EXTRACT_SPEF) with $cuts cut resistances"
