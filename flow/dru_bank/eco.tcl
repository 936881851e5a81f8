source [file join [file dirname [info script]] .. common flow.tcl]
source [file join $flow_dir dru_bank settings.tcl]
source [file join $flow_dir finish.tcl]

set macro_views [dict create slow $macro_libs fast $macro_libs]
open_finish_stage route {slow fast} $macro_views
set_dont_use $placement_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source [file join $flow_dir common eco_repair.tcl]

# Flat timing reads hold inside a bank 4 to 6 ps worse than the bank alone,
# so the bank's ends are repaired to 9 ps plus that.
repair_extracted 15
save_stage eco

# EXTRACTED TIMING
report_extracted_timing eco
