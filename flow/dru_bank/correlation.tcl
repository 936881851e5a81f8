source [file join [file dirname [info script]] .. common flow.tcl]
source [file join $flow_dir dru_bank settings.tcl]
source [file join $flow_dir finish.tcl]

set macro_views $macro_libs
source [file join $flow_dir correlation.tcl]
