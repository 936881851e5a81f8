source [file join [file dirname [info script]] .. common flow.tcl]
source [file join $flow_dir dru_bank settings.tcl]
source [file join $flow_dir finish.tcl]

set macro_views [dict create slow $macro_libs typical $macro_libs fast $macro_libs]
set budget_modes {func shift}
source [file join $flow_dir handoff.tcl]
