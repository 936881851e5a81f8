source [file join [file dirname [info script]] .. common flow.tcl]
source [file join $flow_dir common scan.tcl]
source [file join $flow_dir capstan_dru settings.tcl]

open_stage floorplan

set swapped [swap_scan_flops scan_en]
puts "Swapped $swapped flops to scan flops"
report_utilization scan

save_stage scan
