set side $::env(BUDGET_SIDE)
set mode $::env(BUDGET_MODE)
set corner $::env(BUDGET_CORNER)
set liberty_files $::env(BUDGET_LIBERTY)
set bank_netlist $::env(BUDGET_BANK_NETLIST)
set bank_spef $::env(BUDGET_BANK_SPEF)
set sdc_file $::env(BUDGET_SDC)
set result_file [file normalize $::env(BUDGET_RESULT)]
set banks {u_bank0 u_bank1 u_bank2 u_bank3}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

source [file join [file dirname [info script]] dru_bank port_groups.tcl]
set groups $port_groups

# INPUTS
set inputs [list $bank_netlist $bank_spef $sdc_file {*}$liberty_files]
if {$side eq "flat"} {
  set top_netlist $::env(BUDGET_TOP_NETLIST)
  set top_spef $::env(BUDGET_TOP_SPEF)
  lappend inputs $top_netlist $top_spef
} elseif {$side ne "bank"} {
  error "BUDGET_SIDE is $side, not bank or flat"
}
foreach path $inputs {
  if {![file isfile $path] || [file size $path] == 0} {
    error "input $path is missing or empty"
  }
}
file mkdir [file dirname $result_file]
set prefix [file rootname $result_file]

# LIBRARIES AND NETLISTS
foreach lib $liberty_files {
  read_liberty $lib
}
read_verilog $bank_netlist
if {$side eq "flat"} {
  read_verilog $top_netlist
  if {![link_design -no_black_boxes capstan_dru]} {
    error "capstan_dru does not link from $top_netlist and $bank_netlist"
  }
  foreach bank $banks {
    if {[llength [get_cells -quiet $bank/*]] == 0} {
      error "$bank holds no cells after linking"
    }
  }
} elseif {![link_design -no_black_boxes dru_bank]} {
  error "dru_bank does not link from $bank_netlist"
}

# PARASITICS
if {$side eq "flat"} {
  read_spef $top_spef
  foreach bank $banks {
    read_spef -path $bank $bank_spef
  }
} else {
  read_spef $bank_spef
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
write_text $prefix.annotation.rpt $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no annotation count in $prefix.annotation.rpt"
}
set cell_count [llength [get_cells -hierarchical *]]
set spare_outputs 0
foreach line [split $annotation \n] {
  incr spare_outputs [regexp {^\s*(\S+/)?spare_\d+_\d+_[a-z]+\d+/(Y|QN)$} $line]
}
set unannotated [expr {$unannotated - $spare_outputs}]
puts "$unannotated of $cell_count cells drive nets without parasitics, besides $spare_outputs open spare outputs"
if {$unannotated > 0.01 * $cell_count} {
  error "$unannotated drivers have no parasitics, see $prefix.annotation.rpt"
}

# TOP BUDGET REFERENCE
# As in the project's flat timing, the top's own port budgets count from the
# top register nearest the mean arrival over the top's registers alone,
# because the banks' earlier clock would pull the mean early. It matters here
# only for paths that start at a top port, such as the scan inputs.
proc top_mean_reference {clock} {
  set clock [get_clocks $clock]
  set name [get_name $clock]
  set_propagated_clock $clock
  set pattern [format {\(%s \^\) r (-?[0-9.]+):(-?[0-9.]+)} [string map {. \\.} $name]]
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match u_bank* [get_full_name $cell]] || [get_property $cell is_memory]
        || [get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
      continue
    }
    with_output_to_variable arrival [list report_arrival -digits 3 $pin]
    if {![regexp $pattern $arrival -> early late]} {
      error "no arrival of $name at [get_full_name $pin]"
    }
    dict set arrivals $pin [expr {($early + $late) / 2.0}]
  }
  if {[dict size $arrivals] == 0} {
    error "no top register of $name"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set nearest {}
  dict for {pin time} $arrivals {
    lappend nearest [list [expr {abs($time - $mean)}] [get_full_name $pin] $pin]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $nearest]] 0] gap label pin
  puts [format "%s top reference %s, %.1f ps from the top's mean of %.1f ps" $name $label $gap $mean]
  incr ::top_references
  return [list -clock $name -reference_pin $pin]
}

proc replace_reference {command code result operation} {
  if {[string match */signoff/sdc.tcl [lindex $command end]]} {
    proc ::at_mean_arrival {clock} {
      top_mean_reference $clock
    }
  }
}

# CONSTRAINTS
# A name that matches nothing only warns, so the warnings are logged and
# counted. The log copies the output rather than capturing it, because the
# reference above captures reports of its own and a nested capture crashes
# the timer.
set ::clock_tree_built 1
set ::top_references 0
if {$side eq "flat"} {
  trace add execution source leave replace_reference
}
log_begin $prefix.sdc.log
read_sdc $sdc_file
log_end
set channel [open $prefix.sdc.log]
set sdc_messages [read $channel]
close $channel
if {$side eq "flat"} {
  trace remove execution source leave replace_reference
  if {$::top_references == 0} {
    error "$sdc_file placed no port budget at the top's mean arrival"
  }
}
set unmatched [regexp -all -line {not found} $sdc_messages]
if {$unmatched > 0} {
  error "$unmatched objects named in $sdc_file match nothing"
}
set_propagated_clock [all_clocks]

# GROUP MEMBERS
# Ports of the bank alone, pins of each bank instance in flat timing
proc group_members {scope patterns direction} {
  set found {}
  foreach pattern $patterns {
    if {$scope eq ""} {
      set objects [get_ports -quiet $pattern]
    } else {
      set objects [get_pins -quiet $scope/$pattern]
    }
    foreach object $objects {
      if {[get_property $object direction] eq $direction} {
        lappend found $object
      }
    }
  }
  return $found
}

set scopes [expr {$side eq "flat" ? $banks : [list {}]}]
foreach scope $scopes {
  set named {}
  dict for {group patterns} $groups {
    foreach direction {input output} {
      foreach object [group_members $scope $patterns $direction] {
        set name [get_full_name $object]
        if {[dict exists $named $name]} {
          error "$name is in groups [dict get $named $name] and $group"
        }
        dict set named $name $group
      }
    }
  }
  set objects [expr {$scope eq "" ? [get_ports *] : [get_pins $scope/*]}]
  foreach object $objects {
    set name [get_full_name $object]
    if {![dict exists $named $name] && [lindex [split $name /] end] ni $clock_ports} {
      error "$name is in no port group"
    }
  }
}

# A pin held at a constant by case analysis carries no path. Its value is
# read at the pins on its net, since a hierarchical pin or a port has none
# of its own. A port is found by the net of its own name, and a net not found
# counts as not constant.
proc constant_value {object scope} {
  if {$scope eq ""} {
    set net [get_nets -quiet [get_full_name $object]]
  } else {
    set net [get_nets -of_objects $object]
  }
  if {$net eq ""} {
    return ""
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} {
      return $value
    }
  }
  return ""
}

# WORST SLACK BY GROUP
# Inputs take the paths from the port into the bank, outputs the paths from
# the bank to the port. A row with no constrained path says whether every
# pin of the group was held constant, so that it is never read as a pass.
# The timer frees its path ends at the next search, so each is read at once.
proc worst_path {key objects check} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set worst {}
  foreach path [find_timing_paths $key $objects -path_delay $side -group_path_count 1 \
      -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      error "slack $slack of a path through [get_full_name [lindex $objects 0]] is not a number"
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

proc path_key {scope direction} {
  if {$scope ne ""} {
    return -through
  }
  return [expr {$direction eq "input" ? "-from" : "-to"}]
}

set rows {}
set report {}
set path_fields {slew cap input_pin}
dict for {group patterns} $groups {
  foreach direction {input output} {
    set counts {}
    foreach scope $scopes {
      lappend counts [llength [group_members $scope $patterns $direction]]
    }
    if {[lindex $counts 0] == 0} {
      continue
    }
    if {[llength [lsort -unique $counts]] != 1} {
      error "$group $direction pins differ between banks: $counts"
    }
    set constant 0
    foreach scope $scopes {
      foreach object [group_members $scope $patterns $direction] {
        if {[constant_value $object $scope] ne ""} {
          incr constant
        }
      }
    }
    set pin_count [expr {[lindex $counts 0] * [llength $scopes]}]
    foreach check {setup hold} {
      set worst {}
      set where {}
      foreach scope $scopes {
        set objects [group_members $scope $patterns $direction]
        set found [worst_path [path_key $scope $direction] $objects $check]
        if {$found ne "" && ($worst eq "" || [lindex $found 0] < [lindex $worst 0])} {
          set worst $found
          set where [expr {$scope eq "" ? "dru_bank" : $scope}]
        }
      }
      if {$worst eq ""} {
        set note [expr {$constant == $pin_count ? "constant" : "unconstrained"}]
        lappend rows [join [list $group $direction $check none - - - [lindex $counts 0] $note] \t]
        continue
      }
      lassign $worst slack start end
      set note [expr {$constant > 0 ? "$constant/$pin_count-constant" : "-"}]
      lappend rows [join [list $group $direction $check [format %.2f $slack] $where $start $end \
        [lindex $counts 0] $note] \t]
      set scope [expr {$side eq "bank" ? "" : $where}]
      set objects [group_members $scope $patterns $direction]
      with_output_to_variable text [list report_checks [path_key $scope $direction] $objects \
        -path_delay [expr {$check eq "setup" ? "max" : "min"}] -fields $path_fields -digits 2]
      append report "### $group $direction $check ($where)\n$text\n"
    }
  }
}

# RESULT
write_text $prefix.paths.rpt $report
set header [list \
  "# side $side mode $mode corner $corner" \
  "# netlists $bank_netlist [expr {$side eq "flat" ? $top_netlist : ""}]" \
  "# constraints $sdc_file" \
  "# group direction check slack_ps where startpoint endpoint pins note"]
write_text $result_file "[join [concat $header $rows] \n]\n"
puts [join $rows \n]
puts "BUDGET TIMING DONE $side $mode $corner"
