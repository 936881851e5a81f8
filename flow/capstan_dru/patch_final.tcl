source [file join [file dirname [info script]] .. common flow.tcl]
source [file join $flow_dir capstan_dru settings.tcl]
source [file join $flow_dir finish.tcl]

# FINAL DATABASE
# The routed DEF of the ECO, as its checks passed it, is the final DEF. The
# database and netlists are written from it, and the netlist for the scan
# and gate-level checks leaves out the cells without logic (taps, fill and
# decaps), which have no simulation model.
read_cell_lefs
read_def [stage_file final def]
set block [ord::get_db_block]
write_db [stage_file final odb]
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]]
      || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] [stage_file final v]
puts "Netlist without [dict size $physical] physical-only masters: [join [dict keys $physical] {, }]"

# EXTRACTED TIMING
# As the release flow's final stage times the routed top, at both corners.
set sram_libs [list $platform_dir/lib/NLDM/fakeram7_64x256.lib $platform_dir/lib/NLDM/fakeram7_256x32.lib]
set macro_views [dict create]
foreach corner {slow fast} {
  dict set macro_views $corner [concat $sram_libs [file join $bank_dir views dru_bank_$corner.lib]]
}
set ::test_controls_free 1
set ::clock_tree_built 1
apply_tool_settings
read_corner_liberty {slow fast} $macro_views
read_constraints $sdc_file
relax_test_control_setup
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
report_router_violations final
report_extracted_timing final
