# ROUTER MARKERS
# Signal nets named in a marker are routed again from scratch.
proc marked_nets {report} {
  set nets {}
  drt::check_drc -output_file $report
  if {![file exists $report]} {
    return $nets
  }
  set channel [open $report]
  foreach {match name} [regexp -all -inline -line {net:(\S+)} [read $channel]] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets $name 1
    }
  }
  close $channel
  return [dict keys $nets]
}

# Nets are routed again from their global routes, after the wires of each
# are taken away.
proc route_again {nets stage} {
  global signal_layers
  set block [ord::get_db_block]
  puts "Nets routed again: [llength $nets]"
  if {[llength $nets] == 0} {
    return
  }
  global_route -start_incremental
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file [report_file eco ${stage}_congestion.rpt] -allow_congestion
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc [report_file eco ${stage}_drc.rpt] -verbose 1
}

# TIMING ON EXTRACTED WIRES
# Hold and setup are repaired on extracted wires at both corners. Cells that
# stayed as they were are locked while the new and resized ones are
# legalized, and only the nets of those are routed again. The constraints
# are read again on the extracted wires, so that the port budgets count
# from the register that sign-off takes as the mean arrival.
proc repair_extracted {hold_margin} {
  global platform_dir
  set block [ord::get_db_block]
  route_again [marked_nets [report_file eco markers_before.rpt]] markers

  set spef [report_file eco before.spef]
  if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
    error "no extraction after the markers' nets were routed again: $message"
  }
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_constraints_after_tree
  report_finish_timing eco/before

  set masters [dict create]
  set statuses [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set statuses [$inst getName] [$inst getPlacementStatus]
  }

  if {[worst_slack -min -corner fast] < $hold_margin || [worst_slack -min -corner slow] < $hold_margin} {
    repair_hold $hold_margin
  }

  if {[worst_slack -max -corner slow] < 0} {
    repair_timing -setup -setup_margin 0
  }

  set repaired {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend repaired $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  puts "Cells added or resized: [llength $repaired]"
  if {[llength $repaired] > 0} {
    detailed_placement
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} {
      $inst setPlacementStatus [dict get $statuses $name]
    }
  }

  set touched [dict create]
  foreach inst $repaired {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  route_again [dict keys $touched] repairs

  check_placement
  check_supplies
  set left [marked_nets [report_file eco markers_after.rpt]]
  puts "Nets in router markers after the ECO: [llength $left]"
}
