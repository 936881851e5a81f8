source [file join [file dirname [info script]] .. common flow.tcl]
source [file join $flow_dir dru_bank settings.tcl]

open_stage grid
source $platform_dir/setRC.tcl
set_dont_use $placement_dont_use

global_placement -timing_driven -density $place_density

# Slew and load repair on the spread cells, as long wires from the placer's
# own buffering are left unrepaired.
estimate_parasitics -placement
repair_design

check_macros $macro_orientations
check_supplies global
check_constraints place
report_utilization place
report_placed_timing place

save_stage place
