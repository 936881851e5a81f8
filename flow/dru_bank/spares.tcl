source [file join [file dirname [info script]] .. common flow.tcl]
source [file join $flow_dir common spares.tcl]
source [file join $flow_dir dru_bank settings.tcl]

open_stage stitch
source $platform_dir/setRC.tcl

insert_spare_groups $spare_roles $spare_pitch $spare_reach $macro_halo $spare_pin_front 0 clk \
  [report_file spares groups.txt]

estimate_parasitics -placement
report_placed_timing spares
check_supplies global
check_constraints spares
report_utilization spares

save_stage spares
