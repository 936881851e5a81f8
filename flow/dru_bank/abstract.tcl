source [file join [file dirname [info script]] .. common flow.tcl]
source [file join $flow_dir dru_bank settings.tcl]

# The top times the bank by this view, so its arcs must not count the
# driving cell that the constraints put on the clock port.
set skip_driving_cells 1
open_stage detail
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set abstract_dir [file join $build_dir abstract]
file mkdir $abstract_dir
write_abstract_lef -bloat_occupied_layers [file join $abstract_dir $design.lef]
write_timing_model -library_name ${design}_slow [file join $abstract_dir ${design}_slow.lib]
