source [file join [file dirname [info script]] settings.tcl]

# typical corner, which the layout stages never time
set typical_libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend typical_libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]] 0]
    }
}
