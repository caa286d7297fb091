set corner $::env(VIEW_CORNER)
set corners [list $corner]
set view_cell $::env(VIEW_CELL)
set sdc_file [file join [file dirname [info script]] .. constraints views.sdc]
source [file join [file dirname [info script]] .. scripts read_design.tcl]

write_timing_model -library_name ${view_cell}_[string toupper $corner] -cell_name $view_cell $::env(VIEW_LIB)
if {![info exists ::env(VIEW_LEF)]} { exit 0 }

source [file join [file dirname [info script]] abstract.tcl]
