# CORNERS
# Setup is judged at the slow corner and hold at the slow and fast ones, each
# with the kit's own Liberty dates, which sign-off reads too. The typical
# corner is loaded only for the typical timing view.
set corner_tags {slow SS typical TT fast FF}
set cell_library_dates {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}

proc read_corner_liberty {corners macro_views} {
  global platform_dir corner_tags cell_library_dates
  define_corners {*}$corners
  set flavours [flavours_in_block]
  foreach corner $corners {
    set tag [dict get $corner_tags $corner]
    foreach flavour $flavours {
      set vt [dict get {R RVT L LVT SL SLVT} $flavour]
      dict for {group date} $cell_library_dates {
        read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date
      }
    }
    foreach lib [dict get $macro_views $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Stages after detailed placement read the saved database at the corners
# given. Scan enable and test mode stay free of case analysis, so that the
# shift paths behind them get hold repair too. Once the tree is built, the
# clocks are propagated and the port budgets count from the mean arrival at
# the registers.
proc open_finish_stage {stage corners macro_views {tree_built 1}} {
  global sdc_file platform_dir
  set ::test_controls_free 1
  set ::clock_tree_built $tree_built
  read_db [stage_file $stage odb]
  apply_tool_settings
  read_corner_liberty $corners $macro_views
  read_constraints $sdc_file
  relax_test_control_setup
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $platform_dir/setRC.tcl
}

proc read_constraints_after_tree {} {
  global sdc_file
  set ::clock_tree_built 1
  read_constraints $sdc_file
  relax_test_control_setup
  set_propagated_clock [all_clocks]
}

# Scan enable and test mode only change in shift mode, whose clocks run at
# 10 ns, so the layout stages drop their setup checks and keep their hold.
# Timed at the core period, and against the crossing bound into ring_clk,
# they would pull the repairs towards paths that never run at that speed.
# The scan inputs keep their setup, because the bank's timing view times
# its scan inputs in functional mode too.
proc relax_test_control_setup {} {
  if {[info exists ::keep_test_control_setup] && $::keep_test_control_setup} {
    return
  }
  set_false_path -setup -from [get_ports -quiet {scan_en test_mode}]
}

# PORT BUFFERS
# Every port that switches must meet buffers or inverters alone, so that the
# far side of the edge sees one known input or driver. A port whose net
# reaches any other cell, registers included, gets a buffer of its own at
# the pin. Port buffers, new or found, and the nets between them and the
# pins are kept from later repairs by dont_touch: repairs would otherwise
# take out a buffer that does not pay, or tap the pin's net for logic that
# reads the same value. Clocks and ports without a net are left out.
proc is_repeater {master} {
  return [regexp {^(BUF|INV)} [$master getName]]
}

proc buffer_logic_ports {buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clocks [get_full_name $source]
    }
  }
  set count 0
  set index 0
  set buffers {}
  set port_nets {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || $name in $clocks} {
      continue
    }
    lappend port_nets [$net getName]
    set meets_logic 0
    set repeaters {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[is_repeater [$inst getMaster]]} {
        lappend repeaters [$inst getName]
      } else {
        set meets_logic 1
      }
    }
    if {!$meets_logic} {
      lappend buffers {*}$repeaters
      continue
    }
    # The port keeps its net and name; the cells move to a net behind the
    # buffer.
    while {[$block findInst port_buffer_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $master port_buffer_$index]
    set inner_net [odb::dbNet_create $block port_buffer_net_$index]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner_net
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner_net
    } else {
      [$buffer findITerm A] connect $inner_net
      [$buffer findITerm Y] connect $net
    }
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffers [$buffer getName]
    incr count
  }
  global_connect
  foreach name $buffers {
    [$block findInst $name] setDoNotTouch 1
  }
  foreach name $port_nets {
    [$block findNet $name] setDoNotTouch 1
  }
  puts "Buffered $count ports"
  return $count
}

# HOLD REPAIR
# The platform bars every cell with xp in its name, the delay cells too.
# These are freed for hold repair alone: one of them mends a miss of 10 to
# 30 ps at the fast corner, where two or three buffers would be needed.
set delay_cells {HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Only ends under the margin are repaired, and only up to it. The tool's own
# option that stops it padding every other end comes from its make include:
# without it, two misses of 1.3 ps took 1,396 delay cells in the top's ECO.
proc repair_hold {{margin 3}} {
  global delay_cells
  set options {}
  if {[info exists ::env(HOLD_REPAIR_OPTIONS)]} {
    set options $::env(HOLD_REPAIR_OPTIONS)
  }
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin {*}$options -max_buffer_percent 40
  set_dont_use $delay_cells
}

# TOOL SETTINGS
# Settings and limits that the tool takes beyond OpenROAD's own commands
# come from the tool's make include.
proc apply_tool_settings {} {
  if {[info exists ::env(TOOL_SETTINGS)] && $::env(TOOL_SETTINGS) ne ""} {
    uplevel #0 $::env(TOOL_SETTINGS)
  }
}

proc clock_tree_options {} {
  if {[info exists ::env(CLOCK_TREE_OPTIONS)]} {
    return $::env(CLOCK_TREE_OPTIONS)
  }
  return {}
}

# MACRO CLOCKS
# The tree builder puts the SRAMs on a tree of their own, which clocks them
# well before the registers that they talk to. Their clock pins are taken off
# the clock before the tree is built and hung on it afterwards, each behind a
# copy of the leaf buffer nearest to it.
proc detach_macro_clocks {clock_pins} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $clock_pins $master]} {
      continue
    }
    set iterm [$inst findITerm [dict get $clock_pins $master]]
    lappend detached [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
  return $detached
}

proc leaf_buffers {clock_net_name} {
  set block [ord::get_db_block]
  set leaves {}
  set pending [list [$block findNet $clock_net_name]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set next [$output getNet]
          set drives_registers 0
          foreach load [$next getITerms] {
            if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
              set drives_registers 1
            }
          }
          if {$drives_registers && [string match BUF* [$master getName]]} {
            lappend leaves $inst
          }
          lappend pending $next
        }
      }
    }
  }
  return $leaves
}

proc hang_macro_clocks {detached} {
  set block [ord::get_db_block]
  set hung 0
  foreach entry $detached {
    lassign $entry inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    set best 1e18
    foreach leaf [leaf_buffers $net_name] {
      lassign [$leaf getLocation] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $leaf
      }
    }
    if {$nearest eq ""} {
      error "no leaf buffer of $net_name to hang $inst_name/$pin_name on"
    }
    set source_net [[$nearest findITerm A] getNet]
    $iterm connect $source_net
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell [[$nearest getMaster] getName] -load_pins [list $inst_name/$pin_name] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name macro_clock_buffer -net_name macro_clock_net
    incr hung
  }
  return $hung
}

# FILL
# Filler and decap cells of the platform's list, in every flavour that the
# rows hold, since each implant needs fillers of its own.
proc filler_cells {} {
  set cells {}
  foreach flavour [flavours_in_block] {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend cells ${name}_ASAP7_75t_$flavour
    }
  }
  return $cells
}

# REPORTS

proc write_report {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Slow corner setup and the worse hold of the two corners, with the cell count
# and area, in the same form as the placement stages.
proc report_finish_timing {stage} {
  set setup_wns [worst_slack -max -corner slow]
  set setup_tns [total_negative_slack -max -corner slow]
  set hold_slow [worst_slack -min -corner slow]
  set hold_fast [worst_slack -min -corner fast]
  set hold_tns [total_negative_slack -min -corner fast]
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      incr cells
      set area [expr {$area + [master_area $master]}]
    }
  }
  set summary [format "setup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_slow_ps %.1f\nhold_wns_fast_ps %.1f\nhold_tns_fast_ps %.1f\ncells %d\ncell_area_um2 %.1f\n" \
    $setup_wns $setup_tns $hold_slow $hold_fast $hold_tns $cells $area]
  write_report [report_file $stage timing_summary.rpt] $summary
  puts $summary

  tee -file [report_file $stage setup_paths.rpt] -quiet [list report_checks -path_delay max -corner slow \
    -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout input_pin} -digits 1]
  tee -file [report_file $stage hold_paths.rpt] -quiet [list report_checks -path_delay min -corner fast \
    -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout input_pin} -digits 1]
  tee -file [report_file $stage clock_skew.rpt] -quiet [list report_clock_skew -digits 1]
}

# Extracted wires at both corners, after the stage's database is saved.
# Extraction refuses a layout whose wires touch another net. The stage's
# database is kept for the router's report, and the timing summary says
# that nothing was extracted.
proc report_extracted_timing {stage} {
  global platform_dir design
  set spef [report_file $stage $design.spef]
  file delete -force $spef
  if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
    write_report [report_file $stage timing_summary.rpt] "extraction_failed $message\n"
    puts "Extraction failed, no timing on routed wires: $message"
    return
  }
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  report_finish_timing $stage
}

# Detailed routing is the long step, so the layout is judged on its global
# routes first: setup at the slow corner and hold at the fast one must lie
# above these floors, in ps.
proc check_ready_to_route {setup_floor hold_floor} {
  set setup [worst_slack -max -corner slow]
  set hold [worst_slack -min -corner fast]
  if {$setup < $setup_floor || $hold < $hold_floor} {
    error [format "not ready for detailed routing: setup %.1f ps, fast hold %.1f ps on global routes" $setup $hold]
  }
}

# The router's own checker on the wires as they stand, fill included.
proc report_router_violations {stage} {
  set report [report_file $stage router_violations.rpt]
  drt::check_drc -output_file $report
  set count 0
  if {[file exists $report]} {
    set channel [open $report]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
  }
  puts "Router violations: $count"
  return $count
}

# A timing view whose clock pin asks for a pulse far wider than its own
# registers need would stop the top's synthesis, so every min_pulse_width
# value on the pin is held to a limit, in ps.
proc check_pulse_width_limits {view pin limit} {
  set channel [open $view]
  set text [read $channel]
  close $channel
  if {![regexp {time_unit : "1ps"} $text]} {
    error "$view is not in ps"
  }
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "$view has no pin $pin"
  }
  set end [string first "pin(" $text [expr {$start + 1}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
  set widths {}
  foreach {match rise fall} [regexp -all -inline {min_pulse_width;\s*rise_constraint\([^)]*\)\s*\{\s*values\("([^"]*)"\);\s*\}\s*fall_constraint\([^)]*\)\s*\{\s*values\("([^"]*)"\);} $body] {
    lappend widths {*}[split $rise ,] {*}[split $fall ,]
  }
  if {[llength $widths] == 0} {
    error "$view has no min_pulse_width table on $pin"
  }
  set widest [tcl::mathfunc::max {*}$widths]
  if {$widest > $limit} {
    error [format "%s asks for a pulse of %.1f ps on %s, over %d ps" $view $widest $pin $limit]
  }
  puts [format "Widest pulse on %s: %.1f ps" $pin $widest]
}
