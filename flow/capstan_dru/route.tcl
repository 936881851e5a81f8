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
# No gcell of the band may be over capacity. A few edges may be over it in
# the top gcell row over the north banks, which has no horizontal layer: a
# north pin's route that the global router shifts there by one gcell shows
# as overflow, while the pin's own M7 track runs straight down.
proc check_overflow {report} {
  global overflow_allowed
  set block [ord::get_db_block]
  set band_top [expr {[[$block getDieArea] yMax] / double([$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dru_bank"} {
      set band_top [expr {min($band_top, [[$inst getBBox] yMin] / double([$block getDbUnitsPerMicron]))}]
    }
  }
  set band 0
  set north 0
  if {[file exists $report]} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    foreach {-> low} [regexp -all -inline {bbox = \([-0-9.]+, ([-0-9.]+)\)} $text] {
      if {$low >= $band_top} {
        incr north
      } else {
        incr band
      }
    }
    if {$band + $north != [regexp -all -line {^violation type:} $text]} {
      error "unparsed entries in $report"
    }
  }
  puts "Gcell edges over capacity: $band in the band and south, $north over the north banks"
  if {$band > 0 || $north > $overflow_allowed} {
    error "global routing left $band gcell edges over capacity below the north banks and $north over them"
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

# A trial of the floorplan may stop here, judged on global routes.
if {[info exists ::env(ROUTE_STOP)] && $::env(ROUTE_STOP) eq "global"} {
  puts "Stopped after global routing"
  exit 0
}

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
