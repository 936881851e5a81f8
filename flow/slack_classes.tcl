set level $::env(CLASS_LEVEL)
set top_netlist $::env(CLASS_NETLIST)
set top_spef $::env(CLASS_SPEF)
set sdc_file $::env(CLASS_SDC)
set liberty_files $::env(CLASS_LIBERTY)
set out_prefix [file normalize $::env(CLASS_OUT)]
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
file mkdir [file dirname $out_prefix]

# Each level is timed in OpenSTA, the timer of sign-off, because the layout tool counts a port budget from the
# reference register's early arrival at outputs too, which read bank outputs 27 ps worse than sign-off. Flat
# timing runs in the layout tool, as the flat timing check does.

# INPUTS
# Flat timing reads the bank's netlist and parasitics for each instance, the top alone the bank's slow view.
set inputs [list $top_netlist $top_spef $sdc_file {*}$liberty_files]
if {$level eq "flat"} {
  set bank_netlist $::env(CLASS_BANK_NETLIST)
  set bank_spef $::env(CLASS_BANK_SPEF)
  lappend inputs $bank_netlist $bank_spef
} elseif {$level eq "capstan_dru"} {
  lappend inputs $::env(CLASS_BANK_VIEW)
}
foreach path $inputs {
  if {![file isfile $path] || [file size $path] == 0} {
    error "input $path is missing or empty"
  }
}

foreach lib $liberty_files {
  read_liberty $lib
}
if {$level eq "capstan_dru"} {
  read_liberty $::env(CLASS_BANK_VIEW)
}
if {$level eq "flat"} {
  read_verilog $bank_netlist
}
read_verilog $top_netlist
set design [expr {$level eq "flat" ? "capstan_dru" : $level}]
if {![link_design -no_black_boxes $design]} {
  error "$design does not link"
}
read_spef $top_spef
if {$level eq "flat"} {
  foreach bank $banks {
    read_spef -path $bank $bank_spef
  }
}

# PORT BUDGET REFERENCE
# Each level takes the reference registers of its sign-off run, from the constraints that run resolved, since
# registers whose mean arrivals tie can differ by tens of picoseconds in their early and late arrivals. Flat timing
# takes the top's register nearest the mean of the top's registers.
set ::clock_tree_built 1
if {$level eq "flat"} {
  source [file join [file dirname [info script]] top_reference.tcl]
  set ::top_references 0
  set reference_trace replace_reference
} else {
  set channel [open $::env(CLASS_REFERENCE_SDC)]
  set resolved [read $channel]
  close $channel
  set ::signoff_references [dict create]
  foreach {match clock pin} [regexp -all -inline {get_clocks \{(\S+)\}\] -m[a-z]+ -add_delay -reference_pin \[get_pins \{([^\}]+)\}} $resolved] {
    dict set ::signoff_references $clock $pin
  }
  if {![dict exists $::signoff_references clk]} {
    error "no reference register of clk in $::env(CLASS_REFERENCE_SDC)"
  }
  proc signoff_reference {command code result operation} {
    if {[string match */signoff/sdc.tcl [lindex $command end]]} {
      proc ::at_mean_arrival {clock} {
        if {![dict exists $::signoff_references $clock]} {
          error "no reference register of $clock in the sign-off run's constraints"
        }
        return [list -clock $clock -reference_pin [get_pins [dict get $::signoff_references $clock]]]
      }
    }
  }
  set reference_trace signoff_reference
}
trace add execution source leave $reference_trace
# Constraints that match nothing are left to flat timing and sign-off, which stop on them.
read_sdc $sdc_file
trace remove execution source leave $reference_trace
set_propagated_clock [all_clocks]

# CLASSES
# Each failing endpoint goes to the first class whose pattern matches its start or end pin. Paths of the engine
# select come first, since they also start and end in the commit stage.
set classes {
  select_loop {^u_select\.}
  north_ports {^(ret[0-3]_|disp_)}
  crossbar_to_banks {^(u_xbar\.|u_cmd_pipe\.|u_bank[0-3]/(wr_|cmd_|rst_n))}
  release_egress {^(u_release\.|u_egress|out_|u_bank[0-3]/(eg_|cand_|prom_|done_))}
  flow_table_sram {^(u_flow_table\.|u_commit\.|u_cost\.|u_ingress\.|in_|u_dispatch\.)}
  bank_internal {^(u_bank[0-3]/)?u_(order|stage|store|ring)\.}
}
if {$level eq "dru_bank"} {
  set classes {
    bank_ports {^(wr_|cmd_|cand_|prom_|done_|eg_|rst_n|ring_)}
    bank_internal {.}
  }
}

proc pin_label {pin} {
  if {[catch {get_full_name $pin} name]} {
    return ""
  }
  return $name
}

proc pin_or_port {name} {
  set found [get_pins -quiet $name]
  if {$found eq ""} {
    set found [get_ports -quiet $name]
  }
  if {$found eq ""} {
    error "$name is neither a pin nor a port"
  }
  return $found
}

proc classify {start end} {
  foreach {class pattern} $::classes {
    if {[regexp $pattern $start] || [regexp $pattern $end]} {
      return $class
    }
  }
  return other
}

# Endpoints within the window are read too, so that each class shows its worst path even where it meets.
# Times are in the library's unit, ps here, which the clock's period shows.
set to_ps [expr {[get_property [get_clocks clk] period] > 10.0 ? 1.0 : 1000.0}]
set window [expr {$::env(CLASS_WINDOW_PS) / $to_ps}]
set path_ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $window]
set failing [dict create]
set counts [dict create]
set tns [dict create]
set worst [dict create]
foreach path_end $path_ends {
  set start [pin_label [get_property $path_end startpoint]]
  set end [pin_label [get_property $path_end endpoint]]
  set slack [expr {[get_property $path_end slack] * 1.0}]
  set class [classify $start $end]
  dict incr counts $class
  if {$slack < 0} {
    dict incr failing $class
    dict set tns $class [expr {[dict exists $tns $class] ? [dict get $tns $class] + $slack : $slack}]
  }
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack $start $end]
  }
}

# WORST PATH OF EACH CLASS
# Shares of a path in a full report: cells (clock to output of the launch register included) and wires of the data
# path, the port budget outside the level, and the capture clock's arrival less the launch clock's.
proc path_shares {text start} {
  set cell 0.0
  set wire 0.0
  set outside 0.0
  set launch ""
  set capture ""
  set section launch
  set in_data 0
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} {
      set section capture
      continue
    }
    if {[regexp {(-?[0-9]+\.[0-9]+)\s+(-?[0-9]+\.[0-9]+)\s+[\^v]?\s*(input|output) external delay} $line -> delay time]} {
      set outside [expr {$outside + abs($delay)}]
      if {$section eq "launch"} {
        set launch [expr {$time - $delay}]
      }
      continue
    }
    if {![regexp {(-?[0-9]+\.[0-9]+)\s+(-?[0-9]+\.[0-9]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$} $line -> delay time pin ref]} {
      continue
    }
    if {$section eq "capture"} {
      if {[regexp {/CLK$} $pin]} {
        set capture $time
      }
      continue
    }
    if {!$in_data && $pin eq $start} {
      set in_data 1
      if {$launch eq ""} {
        set launch [expr {$time - $delay}]
      }
    }
    if {!$in_data} {
      continue
    }
    set object [get_pins -quiet $pin]
    if {$object ne "" && [get_property $object direction] eq "output"} {
      set cell [expr {$cell + $delay}]
    } else {
      set wire [expr {$wire + $delay}]
    }
  }
  if {$launch eq "" || $capture eq ""} {
    return "shares not read: no launch or capture clock in the report"
  }
  set period [get_property [get_clocks clk] period]
  set clock [expr {$capture - $period - $launch}]
  return [format "cells %.1f ps, wires %.1f ps, port budget %.1f ps, capture less launch clock %.1f ps" \
    [expr {$cell * $::to_ps}] [expr {$wire * $::to_ps}] [expr {$outside * $::to_ps}] [expr {$clock * $::to_ps}]]
}

set table [open $out_prefix.classes.rpt w]
puts $table [format "%-18s %7s %7s %9s %8s  %s" class failing within tns_ps wns_ps "worst path"]
foreach class [concat [dict keys $classes] other] {
  if {![dict exists $counts $class]} {
    puts $table [format "%-18s %7d %7d %9.1f %8s" $class 0 0 0.0 "> $::env(CLASS_WINDOW_PS)"]
    continue
  }
  set fail_count [expr {[dict exists $failing $class] ? [dict get $failing $class] : 0}]
  set tns_ps [expr {[dict exists $tns $class] ? [dict get $tns $class] * $to_ps : 0.0}]
  lassign [dict get $worst $class] slack start end
  puts $table [format "%-18s %7d %7d %9.1f %8.1f  %s -> %s" $class $fail_count [dict get $counts $class] \
    $tns_ps [expr {$slack * $to_ps}] $start $end]
  set from [pin_or_port $start]
  set to [pin_or_port $end]
  # The body runs in the helper's own scope, so it is given as a list of values.
  with_output_to_variable text [list report_checks -path_delay max -from $from -to $to -format full_clock_expanded \
    -fields {input_pin slew cap fanout} -digits 4]
  set channel [open $out_prefix.$class.rpt w]
  puts $channel [path_shares $text $start]
  puts $channel $text
  close $channel
}
close $table
set channel [open $out_prefix.classes.rpt]
puts [read $channel]
close $channel
