# One corner a session, as the views are written: setup at the slow corner,
# hold at the fast one. The constraints are read as the hand-off writer
# reads them, with the tree built.
set corner $::env(CORRELATION_CORNER)
set side [dict get {slow max fast min} $corner]
read_db [stage_file final odb]
apply_tool_settings
read_corner_liberty [list $corner] [dict create $corner $macro_views]
read_spef [stage_file final spef]
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

source [file join $flow_dir .. scripts correlation_ends.tcl]
set given ""
if {[info exists ::env(CORRELATION_ENDS)]} {
  set given $::env(CORRELATION_ENDS)
}
file mkdir [file dirname $::env(CORRELATION_OUT)]
write_ends $::env(CORRELATION_OUT) $side 10 $given $::env(CORRELATION_REFERENCE_SDC)
