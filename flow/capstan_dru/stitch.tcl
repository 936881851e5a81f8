source [file join [file dirname [info script]] .. common flow.tcl]
source [file join $flow_dir common scan.tcl]
source [file join $flow_dir capstan_dru settings.tcl]

open_stage place
source $platform_dir/setRC.tcl
set_dont_use $placement_dont_use

stitch_scan_chains $scan_chains $max_chain_length $asynchronous_inputs \
  [report_file stitch scan_chains.txt]

# The fanout limit gives the scan enable its buffer tree, and the chain
# nets get their repairs.
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design
check_scan_enable scan_en $max_fanout
check_supplies global
check_constraints stitch

save_stage stitch
