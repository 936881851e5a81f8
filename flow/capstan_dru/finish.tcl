source [file join [file dirname [info script]] .. common flow.tcl]
source [file join $flow_dir capstan_dru settings.tcl]
source [file join $flow_dir finish.tcl]

set sram_libs [list $platform_dir/lib/NLDM/fakeram7_64x256.lib $platform_dir/lib/NLDM/fakeram7_256x32.lib]
set macro_views [dict create]
foreach corner {slow fast} {
  dict set macro_views $corner [concat $sram_libs [file join $bank_dir views dru_bank_$corner.lib]]
}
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
