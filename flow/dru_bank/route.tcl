source [file join [file dirname [info script]] .. common flow.tcl]
source [file join $flow_dir dru_bank settings.tcl]
source [file join $flow_dir finish.tcl]

set macro_views [dict create slow $macro_libs fast $macro_libs]
open_finish_stage cts {slow fast} $macro_views
set_dont_use $placement_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
# Overflow stops the run here, as the router is not given leave to end
# congested.
global_route -congestion_report_file [report_file route congestion.rpt] -verbose
estimate_parasitics -global_routing
report_finish_timing route/global

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_hold 10
detailed_placement
global_route -end_incremental -congestion_report_file [report_file route congestion_repaired.rpt]
estimate_parasitics -global_routing
report_finish_timing route/repaired
check_ready_to_route -20 -5
write_db [report_file route $design.global.odb]

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc [report_file route drc.rpt] -verbose 1
check_placement
check_supplies
save_stage route

# EXTRACTED TIMING
# The database and DEF are written first, as extraction drops the router's
# patches.
report_extracted_timing route
