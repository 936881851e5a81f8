source [file join [file dirname [info script]] .. common flow.tcl]
source [file join $flow_dir capstan_dru settings.tcl]
source [file join $flow_dir finish.tcl]

set sram_libs [list $platform_dir/lib/NLDM/fakeram7_64x256.lib $platform_dir/lib/NLDM/fakeram7_256x32.lib]
set macro_views [dict create]
foreach corner {slow fast} {
  dict set macro_views $corner [concat $sram_libs [file join $bank_dir views dru_bank_$corner.lib]]
}
open_finish_stage cts {slow fast} $macro_views
set_dont_use $placement_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
# More overflow than the few edges allowed stops the run here.
proc check_overflow {report} {
  global overflow_allowed
  set overflow 0
  if {[file exists $report]} {
    set channel [open $report]
    set overflow [regexp -all -line {^violation type:} [read $channel]]
    close $channel
  }
  puts "Gcell edges over capacity: $overflow"
  if {$overflow > $overflow_allowed} {
    error "global routing left $overflow gcell edges over capacity, more than $overflow_allowed"
  }
}

global_route -congestion_report_file [report_file route congestion.rpt] -verbose -allow_congestion
check_overflow [report_file route congestion.rpt]
estimate_parasitics -global_routing
report_finish_timing route/global

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_hold

# Hold cells on the input port paths take setup slack that the repair above
# never sees, and detailed routing took up to 18 ps more. Setup is repaired
# again to 20 ps on global routes.
repair_timing -setup -setup_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file [report_file route congestion_repaired.rpt] -allow_congestion
check_overflow [report_file route congestion_repaired.rpt]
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
