set level $::env(CLASS_LEVEL)
set top_netlist $::env(CLASS_NETLIST)
set top_spef $::env(CLASS_SPEF)
set sdc_file $::env(CLASS_SDC)
set liberty_files $::env(CLASS_LIBERTY)
set out_prefix [file normalize $::env(CLASS_OUT)]
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set_thread_count $::env(CLASS_THREADS)
file mkdir [file dirname $out_prefix]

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

set ::clock_tree_built 1
if {$level eq "flat"} {
  source [file join [file dirname [info script]] top_reference.tcl]
  set ::top_references 0
  trace add execution source leave replace_reference
}
tee -variable sdc_messages [list read_sdc $sdc_file]
if {$level eq "flat"} {
  trace remove execution source leave replace_reference
}
set unmatched [regexp -all -line {not found} $sdc_messages]
if {$unmatched > 0} {
  error "$unmatched objects named in $sdc_file match nothing"
}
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

proc classify {start end} {
  foreach {class pattern} $::classes {
    if {[regexp $pattern $start] || [regexp $pattern $end]} {
      return $class
    }
  }
  return other
}

set path_ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 0]
set counts [dict create]
set tns [dict create]
set worst [dict create]
foreach path_end $path_ends {
  set start [pin_label [get_property $path_end startpoint]]
  set end [pin_label [get_property $path_end endpoint]]
  set slack [expr {[get_property $path_end slack] * 1.0}]
  set class [classify $start $end]
  dict incr counts $class
  dict set tns $class [expr {[dict exists $tns $class] ? [dict get $tns $class] + $slack : $slack}]
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack $start $end]
  }
}

# WORST PATH OF EACH CLASS
# Shares of the data path from the launch register's clock pin: a line at an output pin is the cell before it, a
# line at an input pin the wire. The clock share is the capture clock's arrival less the launch clock's.
proc path_shares {text} {
  set cell 0.0
  set wire 0.0
  set launch ""
  set capture ""
  set section launch
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} {
      set section capture
      continue
    }
    if {![regexp {(-?[0-9]+\.[0-9]+)\s+(-?[0-9]+\.[0-9]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$} $line -> delay time pin ref]} {
      continue
    }
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
      continue
    }
    set is_clock [regexp {/(CLK|clk)$} $pin]
    if {$section eq "launch"} {
      if {$launch eq ""} {
        if {$is_clock} {
          set launch $time
        }
        continue
      }
      if {[get_property $object direction] eq "output"} {
        set cell [expr {$cell + $delay}]
      } else {
        set wire [expr {$wire + $delay}]
      }
    } elseif {$is_clock && $capture eq ""} {
      set capture $time
    }
  }
  set skew [expr {($launch ne "" && $capture ne "") ? $capture - $launch : 0.0}]
  return [format "cell %.1f ps, wire %.1f ps, capture minus launch clock %.1f ps" \
    [expr {$cell * 1000.0}] [expr {$wire * 1000.0}] [expr {$skew * 1000.0}]]
}

set table [open $out_prefix.classes.rpt w]
puts $table [format "%-20s %9s %11s %9s  %s" class endpoints tns_ps wns_ps "worst path"]
foreach class [concat [dict keys $classes] other] {
  if {![dict exists $counts $class]} {
    puts $table [format "%-20s %9d %11.1f %9s" $class 0 0.0 met]
    continue
  }
  lassign [dict get $worst $class] slack start end
  puts $table [format "%-20s %9d %11.1f %9.1f  %s -> %s" $class [dict get $counts $class] \
    [expr {[dict get $tns $class] * 1000.0}] [expr {$slack * 1000.0}] $start $end]
  tee -quiet -variable text [list report_checks -path_delay max -from [get_pins -quiet $start] -to [get_pins -quiet $end] \
    -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 4]
  if {[string trim $text] eq ""} {
    tee -quiet -variable text [list report_checks -path_delay max -through [get_pins -quiet $end] \
      -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 4]
  }
  set channel [open $out_prefix.$class.rpt w]
  puts $channel [path_shares $text]
  puts $channel $text
  close $channel
}
close $table
set channel [open $out_prefix.classes.rpt]
puts [read $channel]
close $channel
