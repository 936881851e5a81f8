source [file join [file dirname [info script]] .. common flow.tcl]
source [file join $flow_dir dru_bank settings.tcl]
source [file join $flow_dir finish.tcl]

set macro_views [dict create slow $macro_libs fast $macro_libs]
open_finish_stage eco {slow fast} $macro_views
set_routing_layers -signal $signal_layers -clock $clock_layers

# FILL
filler_placement [filler_cells]
global_connect
check_placement
check_supplies
report_router_violations final

# FINAL DATABASE
# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage final

# EXTRACTED TIMING
report_extracted_timing final
