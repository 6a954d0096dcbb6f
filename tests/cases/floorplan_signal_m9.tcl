source flow/settings.tcl

# signals allowed up to M9, where only the supplies may run
set signal_layers M2-M9
