source [file join [file dirname [info script]] .. common flow.tcl]
source [file join $flow_dir capstan_dru settings.tcl]
source [file join $flow_dir finish.tcl]

set corner $::env(CORRELATION_CORNER)
set macro_views [list $platform_dir/lib/NLDM/fakeram7_64x256.lib $platform_dir/lib/NLDM/fakeram7_256x32.lib \
  [file join $bank_dir views dru_bank_$corner.lib]]
source [file join $flow_dir correlation.tcl]
