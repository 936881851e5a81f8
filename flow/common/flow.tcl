set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $::env(PLATFORM_DIR)
set build_dir [file normalize $::env(BUILD_DIR)]
set_thread_count $::env(LAYOUT_THREADS)

# LIBRARIES

proc flavours_in_netlist {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set flavours {}
  foreach suffix [lsort -unique [regexp -all -inline {_ASAP7_75t_(?:R|L|SL)\M} $text]] {
    lappend flavours [lindex [split $suffix _] end]
  }
  return $flavours
}

proc flavours_in_block {} {
  set flavours {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
      dict set flavours $flavour 1
    }
  }
  return [dict keys $flavours]
}

proc read_cell_lefs {} {
  global platform_dir macro_lefs
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# Slow corner only: placement is timed at SS 0.63 V 100 C.
proc read_slow_liberty {flavours} {
  global platform_dir macro_libs
  set names {R RVT L LVT SL SLVT}
  foreach flavour $flavours {
    set vt [dict get $names $flavour]
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
}

# STAGES

proc stage_file {stage extension} {
  global build_dir design
  return [file join $build_dir $stage $design.$extension]
}

proc open_stage {stage} {
  global sdc_file
  read_db [stage_file $stage odb]
  read_slow_liberty [flavours_in_block]
  read_constraints $sdc_file
}

# The netlist leaves out the taps, which have no signal pins, for the
# equivalence check.
proc save_stage {stage} {
  file mkdir [file dirname [stage_file $stage odb]]
  write_db [stage_file $stage odb]
  write_def [stage_file $stage def]
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      dict set taps [[$inst getMaster] getName] 1
    }
  }
  write_verilog -remove_cells [dict keys $taps] [stage_file $stage v]
}

proc report_file {stage name} {
  global build_dir
  file mkdir [file join $build_dir $stage]
  return [file join $build_dir $stage $name]
}

# CHECKS

# The timer only warns about an object that a constraint names but the
# netlist lacks, so the warnings are counted and turned into a stop.
proc read_constraints {sdc} {
  tee -variable sdc_messages [list read_sdc $sdc]
  set missing [regexp -all -line {not found} $sdc_messages]
  if {$missing > 0} {
    error "$missing objects named in $sdc match nothing in the netlist"
  }
}

proc check_constraints {stage} {
  tee -variable setup_messages {check_setup -verbose}
  set report [report_file $stage check_setup.rpt]
  set channel [open $report w]
  puts -nonewline $channel $setup_messages
  close $channel
  if {[string trim $setup_messages] ne ""} {
    error "check_setup is not clean, see $report"
  }
}

proc unconnected_supply_pins {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr count
      }
    }
  }
  return $count
}

# Before legal placement the cells do not touch the rails yet, so the grid is
# checked as a floorplan grid until then.
proc check_supplies {{placement legal}} {
  global_connect
  set count [unconnected_supply_pins]
  if {$count > 0} {
    error "$count supply pins are not connected"
  }
  foreach net {VDD VSS} {
    if {$placement eq "legal"} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
}

# Macros must lie inside the die on the manufacturing grid, be fixed, keep
# one of the orientations that the floorplan allows and overlap nothing.
proc check_macros {orientations} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set llx [$box xMin]
    set lly [$box yMin]
    set urx [$box xMax]
    set ury [$box yMax]
    if {$llx < [$die xMin] || $lly < [$die yMin] || $urx > [$die xMax] || $ury > [$die yMax]} {
      lappend faults "$name lies outside the die"
    }
    if {$llx % $grid || $lly % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$inst getOrient] ni $orientations} {
      lappend faults "$name has orientation [$inst getOrient]"
    }
    foreach {other olx oly oux ouy} $boxes {
      if {$llx < $oux && $olx < $urx && $lly < $ouy && $oly < $ury} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $llx $lly $urx $ury
  }
  if {[llength $faults] > 0} {
    error "illegal macro placement: [join $faults {; }]"
  }
}

# AREA

proc master_area {master} {
  return [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
}

proc is_flop {master} {
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc scan_master {master} {
  regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour
  return [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$flavour]
}

# Standard cell area after every flop has become a scan flop.
proc cell_area_after_scan {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[is_flop $master]} {
      set master [scan_master $master]
    }
    set area [expr {$area + [master_area $master]}]
  }
  return $area
}

proc macro_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
  }
  return $area
}

proc snap_nearest {value step} {
  return [expr {round($value / $step) * $step}]
}

proc report_utilization {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
  set cells 0.0
  set flavours {R 0 L 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cells [expr {$cells + [master_area $master]}]
    if {[$master getType] eq "CORE" && [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
  set utilization [expr {100.0 * $cells / $core_area}]
  set logic [expr {max(1, [dict get $flavours R] + [dict get $flavours L] + [dict get $flavours SL])}]
  set channel [open [report_file $stage utilization.rpt] w]
  puts $channel [format "core_area_um2 %.1f" $core_area]
  puts $channel [format "cell_and_macro_area_um2 %.1f" $cells]
  puts $channel [format "utilization_pct %.2f" $utilization]
  puts $channel [format "cells %d" $logic]
  puts $channel [format "slvt_pct %.1f" [expr {100.0 * [dict get $flavours SL] / $logic}]]
  close $channel
  puts [format "Utilization %.2f%% of a %.1f um2 core" $utilization $core_area]
  return $utilization
}

# TIMING

proc report_placed_timing {stage} {
  estimate_parasitics -placement
  set setup_wns [worst_slack -max]
  set setup_tns [total_negative_slack -max]
  set hold_wns [worst_slack -min]
  set channel [open [report_file $stage timing_summary.rpt] w]
  puts $channel [format "setup_wns_ps %.1f" $setup_wns]
  puts $channel [format "setup_tns_ps %.1f" $setup_tns]
  puts $channel [format "hold_wns_ps %.1f" $hold_wns]
  close $channel
  puts [format "Setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $setup_wns $setup_tns $hold_wns]

  set paths [list report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 \
    -sort_by_slack -fields {slew cap fanout input_pin} -digits 1]
  tee -file [report_file $stage timing_paths.rpt] -quiet $paths
}
