source [file join [file dirname [info script]] .. common flow.tcl]
source [file join $flow_dir dru_bank settings.tcl]

open_stage spares
source $platform_dir/setRC.tcl
set_dont_use $placement_dont_use

detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement
check_macros $macro_orientations
check_supplies
check_constraints detail
report_utilization detail

report_placed_timing detail
save_stage detail
