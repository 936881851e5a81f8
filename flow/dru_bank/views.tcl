source [file join [file dirname [info script]] .. common flow.tcl]
source [file join $flow_dir dru_bank settings.tcl]
source [file join $flow_dir finish.tcl]

# One corner a session: with several loaded, every view takes the slow
# clock to output. The arcs must not count the driving cell that the
# constraints put on the clock port either.
set corner $::env(VIEW_CORNER)
set ::skip_driving_cells 1

# The view keeps the true setup of scan enable and test mode, which the
# layout stages relax.
set ::keep_test_control_setup 1
open_finish_stage final [list $corner] [dict create $corner $macro_libs]
read_spef [file join $build_dir final $design.spef]

# VIEWS
set view_dir [file join $build_dir views]
file mkdir $view_dir
set view [file join $view_dir ${design}_$corner.lib]
write_timing_model -library_name ${design}_$corner $view
check_pulse_width_limits $view clk 200

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $view_dir $design.lef]
}
