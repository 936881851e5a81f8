source [file join [file dirname [info script]] .. common flow.tcl]
source [file join $flow_dir capstan_dru settings.tcl]
source [file join $flow_dir finish.tcl]

set sram_libs [list $platform_dir/lib/NLDM/fakeram7_64x256.lib $platform_dir/lib/NLDM/fakeram7_256x32.lib]
set macro_views [dict create]
foreach corner {slow fast} {
  dict set macro_views $corner [concat $sram_libs [file join $bank_dir views dru_bank_$corner.lib]]
}
open_finish_stage route {slow fast} $macro_views
set_dont_use $placement_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source [file join $flow_dir common eco_repair.tcl]

# Extraction here reads hold up to 8.7 ps better than sign-off's at ends
# within 20 ps of a miss, so ends are repaired to 9 ps.
repair_extracted 9
save_stage eco

# EXTRACTED TIMING
report_extracted_timing eco
