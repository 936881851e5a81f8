set mode $::env(VIEW_MODE)
set corners {slow typical fast}
set view_dir [file join $build_dir views]
file mkdir $view_dir

# TIMING AT EVERY CORNER
read_db [stage_file final odb]
apply_tool_settings
read_corner_liberty $corners $macro_views
foreach corner $corners {
  read_spef -corner $corner [stage_file final spef]
}

# With the tree marked as built, the constraints put each budget on the
# register nearest the mean clock arrival at all three corners.
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# NETLIST
# Fill, decap and tap cells have no timing view and no signal pin. They are
# left out of the netlist handed over, which is read for timing.
if {$mode eq "func"} {
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $physical $name] || [llength [get_lib_cells -quiet */$name]] > 0} {
      continue
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        error "$name has no timing view but has the signal pin [$mterm getName]"
      }
    }
    dict set physical $name 1
  }
  write_verilog -remove_cells [dict keys $physical] [file join $view_dir $design.v]
  puts "Netlist without [dict size $physical] physical cells: [lsort [dict keys $physical]]"
}

# CLOCK REFERENCES
set clock_notes {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set means {}
  foreach corner $corners {
    lappend means [format "%.1f ps (%s)" [mean_clock_arrival $name $corner] [dict get $corner_tags $corner]]
  }
  dict set clock_notes $name [format "%s: period %.1f ps, mean arrival at the registers %s" $name \
    [get_property $clock period] [join $means ", "]]
}

set report {}
foreach corner $corners {
  tee -quiet -variable latency [list report_clock_latency -include_internal_latency -corner $corner -digits 1]
  append report "corner $corner\n$latency\n"
}
dict for {name note} $clock_notes {
  append report "$note\n"
}
append report [format "setup_wns_slow_ps %.1f\nhold_wns_slow_ps %.1f\nhold_wns_fast_ps %.1f\n" \
  [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast]]

# The view check compares the worst slack between registers and SRAMs with
# OpenSTA's on the views. Port ends are left to the correlation check, which
# reads them like for like, because the router counts a budget from its
# reference pin's early arrival with reconvergence credit.
proc register_slack {side corner} {
  set worst ""
  foreach path [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
      -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no timed path between registers at the $corner corner"
  }
  return $worst
}
append report [format "register_setup_wns_slow_ps %.1f\nregister_hold_wns_slow_ps %.1f\n" \
  [register_slack max slow] [register_slack min slow]]
write_report [file join $view_dir ${design}_$mode.clocks.rpt] $report

# WRITTEN CONSTRAINTS
# The writer names the slow library in every driving cell and repeats the
# SRAM derates once for each corner's copy of the library. Both are taken
# out, so that each corner finds its own driver.
set raw [file join $view_dir ${design}_$mode.raw.sdc]
write_sdc -digits 3 $raw
set channel [open $raw]
set written [split [string trimright [read $channel] \n] \n]
close $channel
file delete $raw

# A command that the writer spreads over several lines ends each but the
# last in a backslash, and is judged whole.
set commands {}
set command {}
foreach line $written {
  lappend command $line
  if {[string index $line end] ne "\\"} {
    lappend commands [join $command \n]
    set command {}
  }
}

set body {}
set seen {}
set references {}
foreach command $commands {
  if {[string match "# generated-by:*" $command] || [string match "# libraries:*" $command]} {
    continue
  }
  if {[string match "set_driving_cell *" $command]} {
    regsub { -library \S+} $command {} command
  }
  if {![string match "#*" $command]} {
    if {[dict exists $seen $command]} {
      continue
    }
    dict set seen $command 1
  }
  if {[regexp {^set_(input|output)_delay } $command]} {
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} $command -> clock pin]} {
      error "port budget without a reference pin: $command"
    }
    dict set references $clock $pin 1
  }
  lappend body $command
}
if {[dict size $references] == 0} {
  error "no port budget in the written constraints"
}

set header [list \
  "# $design, $mode mode: the constraints of the final layout, with every port budget resolved." \
  "# Written by make views from $sdc_file on the final database and its parasitics." \
  "# Clocks are propagated. Port budgets count from the mean clock arrival at the level's registers, and" \
  "# each set_input_delay and set_output_delay names the register clock pin nearest that mean at the" \
  "# three corners as its -reference_pin."]
dict for {name note} $clock_notes {
  lappend header "# $note"
  if {[dict exists $references $name]} {
    lappend header "#   reference pin [join [dict keys [dict get $references $name]] {, }]"
  }
}
set channel [open [file join $view_dir ${design}_$mode.sdc] w]
puts $channel [join [concat $header {""} $body] \n]
close $channel

# PORT BUDGETS
# Written for the modes that the level names in budget_modes. One line for
# each budget and its ports, a bus written whole where all its bits share
# the same budgets.
if {![info exists budget_modes] || $mode ni $budget_modes} {
  return
}
set budgets {}
set clock_lines {}
foreach line $body {
  if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock) } $line]} {
    lappend clock_lines $line
  }
  if {![regexp {^(set_(?:input|output)_delay) (\S+) (.*) \[get_ports \{(.+)\}\]$} $line -> command value options port]} {
    continue
  }
  dict lappend budgets $port [list $command $options $value]
}

set groups {}
set done {}
foreach port [dict keys $budgets] {
  set name $port
  if {[regexp {^(.+)\[\d+\]$} $port -> bus]} {
    set bits [get_ports -quiet "$bus\[*\]"]
    set same 1
    foreach bit $bits {
      set bit_name [get_full_name $bit]
      if {![dict exists $budgets $bit_name] || [dict get $budgets $bit_name] ne [dict get $budgets $port]} {
        set same 0
      }
    }
    if {$same} {
      set name "$bus\[*\]"
    }
  }
  if {[dict exists $done $name]} {
    continue
  }
  dict set done $name 1
  dict lappend groups [dict get $budgets $port] $name
}

set lines [list \
  "# $design port budgets, $mode mode: the share of each cycle that the top takes outside the bank." \
  "# Written by make views from $sdc_file on the final database. The bank keeps the rest of" \
  "# the cycle less the setup uncertainty. Every budget counts from the mean clock arrival at the bank's" \
  "# registers, for which the reference pins stand."]
dict for {name note} $clock_notes {
  lappend lines "# $note"
}
lappend lines "" {*}$clock_lines ""
dict for {entries ports} $groups {
  foreach entry $entries {
    lassign $entry command options value
    lappend lines "$command $value $options \[get_ports {[join $ports]}\]"
  }
}
set channel [open [file join $view_dir ${design}_budgets_$mode.sdc] w]
puts $channel [join $lines \n]
close $channel
