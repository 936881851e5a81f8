# TIMING ENDS
proc end_object {name} {
  set objects [get_pins -quiet $name]
  if {[llength $objects] == 0} {
    set objects [get_ports -quiet $name]
  }
  if {[llength $objects] != 1} {
    error "timing end $name is not one pin or port here"
  }
  return $objects
}

# Whether the end's worst path starts at a port, and the number of cells on it with two
# or more inputs on one net, which the two timers may read differently.
proc path_facts {name side} {
  with_output_to_variable text [list report_checks -to [end_object $name] -path_delay $side -fields {input_pin} \
    -digits 1]
  if {![regexp -line {^Startpoint: (\S+)} $text -> start]} {
    error "no path to $name for $side"
  }
  set cells {}
  foreach line [split $text \n] {
    if {![regexp {^\s+[-0-9.]+\s+[-0-9.]+ [v^] (\S+)/\S+ \((\S+)\)$} $line -> instance master]} {
      continue
    }
    if {[dict exists $cells $instance]} {
      continue
    }
    set nets {}
    foreach pin [get_pins -quiet -of_objects [get_cells $instance] -filter "direction == input"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        lappend nets [get_full_name $net]
      }
    }
    dict set cells $instance [expr {[llength $nets] > [llength [lsort -unique $nets]]}]
  }
  set tied [llength [lsearch -all [dict values $cells] 1]]
  set kind [expr {[llength [get_ports -quiet $start]] > 0 ? "port" : "register"}]
  return [list $tied $kind]
}

# PORT BUDGETS, LIKE FOR LIKE
# A port budget counts from the clock arrival at its reference pin, and the two timers take that arrival from
# different sides: on the bank's outputs the router times the capture at the pin's early arrival, early derate,
# and credits reconvergence with the launching register's clock path, where OpenSTA takes the pin's late arrival
# with no credit. The router's own constraints may also name another reference pin than the hand-off's, which
# pick the register nearest the mean at three corners rather than one. So that both readings count from the same
# time, the slack at an end whose worst setup path starts or ends at a budgeted port is read again with the
# arrival at the reference pin replaced by the late arrival, in this session, at the hand-off constraints'
# reference pin of that clock, and with no reconvergence credit. Ends between registers keep their slack.

# {clock pin}: the reference pin of each clock, from the header of the hand-off constraints
proc reference_pins {path} {
  set channel [open $path]
  set pins {}
  set clock ""
  while {[gets $channel line] >= 0} {
    if {![string match "#*" $line]} {
      break
    }
    if {[regexp {^# (\S+): period } $line -> name]} {
      set clock $name
    } elseif {[regexp {^#\s+reference pin (\S+)$} $line -> pin] && $clock ne ""} {
      dict set pins $clock $pin
    }
  }
  close $channel
  if {[dict size $pins] == 0} {
    error "$path names no reference pin in its header"
  }
  return $pins
}

# The late arrival of the rising edge of CLOCK at PIN in this session
proc late_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 4 [get_pins $pin]]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of the rising edge of $clock at $pin: $text"
  }
  return $late
}

# {like reference}: the slack at the end read against the late arrival at the hand-off reference pin with no
# reconvergence credit, and the reference pin of the timer's own path ("-" for none). SLACK is the slack read.
proc like_for_like {name side slack refs} {
  with_output_to_variable text [list report_checks -to [end_object $name] -path_delay $side \
    -format full_clock_expanded -digits 4]
  if {![regexp -line {^Startpoint: \S+ \((\S+) port clocked by (\S+)\)} $text -> start_dir start_clock]} {
    set start_dir ""
  }
  if {![regexp -line {^Endpoint: \S+ \((\S+) port clocked by (\S+)\)} $text -> end_dir end_clock]} {
    set end_dir ""
  }
  if {$side ne "max" || ($start_dir ne "input" && $end_dir ne "output")} {
    return [list $slack -]
  }
  # Rows of the report: {delay time description}, launch side first, then capture side
  set rows {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(\S.*)$} $line -> delay time what]} {
      lappend rows [list $delay $time [string trim $what]]
    } elseif {[regexp {^\s+(-?[0-9.]+)\s+(data arrival time|data required time|slack.*)$} $line -> time what]} {
      lappend rows [list {} $time $what]
    }
  }
  set side_rows {launch {} capture {}}
  set part launch
  set reported ""
  foreach row $rows {
    lassign $row delay time what
    if {$what eq "data arrival time" && $part eq "launch"} {
      set part capture
      continue
    }
    if {[string match "slack*" $what]} {
      set reported $time
    }
    if {$what eq "data required time"} {
      set part done
    }
    if {$part ne "done"} {
      dict lappend side_rows $part $row
    }
  }
  if {$reported eq "" || abs($reported - $slack) > 0.05} {
    error "the path report to $name gives slack $reported where $slack was read"
  }
  set delta 0.0
  set own -
  set crpr 0.0
  foreach row [dict get $side_rows capture] {
    if {[lindex $row 2] eq "clock reconvergence pessimism"} {
      set crpr [lindex $row 0]
    }
  }
  # The arrival at the reference pin: the clock pin just before the port's external delay (launch), or the
  # last clock pin of the capture path (capture)
  foreach {part dir external sign} {launch input {input external delay} -1 capture output {output external delay} 1} {
    if {$dir ne [expr {$part eq "launch" ? $start_dir : $end_dir}]} {
      continue
    }
    set part_rows [dict get $side_rows $part]
    if {![regexp {^clock \S+ \(rise edge\)$} [lindex $part_rows 0 2]]} {
      # Not timed from a clock edge (a set_max_delay from the port): left as read
      continue
    }
    set edge [lindex $part_rows 0 1]
    set at [lsearch -regexp -index 2 $part_rows "^(\[v^\] )?$external\$"]
    if {$at < 0} {
      error "the path report to $name has no $external"
    }
    if {$part eq "capture"} {
      set at [lsearch -index 2 $part_rows "clock uncertainty"]
      if {$at < 0} {
        set at [lsearch -index 2 $part_rows "clock reconvergence pessimism"]
      }
    }
    set previous [lindex $part_rows [expr {$at - 1}] 2]
    if {![regexp {^[v^] (\S+/\S+) \(} $previous -> pin]} {
      # A budget without a reference pin: its clock is the edge and the tree alone
      continue
    }
    set clock [expr {$part eq "launch" ? $start_clock : $end_clock}]
    if {![dict exists $refs $clock]} {
      error "the hand-off constraints name no reference pin for $clock"
    }
    set used [expr {[lindex $part_rows [expr {$at - 1}] 1] - $edge}]
    set late [late_arrival [dict get $refs $clock] $clock]
    # A later launch takes slack, a later capture gives it.
    set delta [expr {$delta + $sign * ($late - $used)}]
    set own $pin
  }
  if {$own eq "-"} {
    return [list $slack -]
  }
  return [list [expr {$slack + $delta - $crpr}] $own]
}

# Writes the COUNT worst ends of this session and the slack at each end
# listed in GIVEN, one line each: kind, end, slack in ps, tied cells and
# the kind of start of the worst path, then the slack read like for like at a budgeted port and the reference
# pin of the timer's own path ("-" where the end has no such port). REFERENCE_SDC is the hand-off constraints of
# the level and mode, whose header names each clock's reference pin.
proc write_ends {path side count given reference_sdc} {
  set refs [reference_pins $reference_sdc]
  set slacks {}
  foreach timing_path [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1] {
    set name [get_full_name [get_property $timing_path endpoint]]
    set slack [get_property $timing_path slack]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  if {[dict size $slacks] == 0} {
    error "no timed path for $side"
  }
  set worst [lrange [lsort -real -stride 2 -index 1 $slacks] 0 [expr {2 * $count - 1}]]

  # Where port paths fill the worst ends, the next ends whose worst path starts at a register join them, so that
  # paths between registers are compared too. A path group may hold an end whose worst path lies in another
  # group, and the ends' own slack is read only after the paths are released, since reading it while they are
  # held crashed OpenSTA.
  set candidates {}
  foreach timing_path [find_timing_paths -path_delay $side -group_path_count [expr {40 * $count}] \
      -endpoint_path_count 1] {
    set start [get_full_name [get_property $timing_path startpoint]]
    if {[llength [get_ports -quiet $start]] == 0} {
      lappend candidates [get_full_name [get_property $timing_path endpoint]] [get_property $timing_path slack]
    }
  }
  set registers {}
  foreach {name path_slack} [lsort -real -stride 2 -index 1 $candidates] {
    if {[dict exists $worst $name] || [dict exists $registers $name]} {
      continue
    }
    set slack [get_property [end_object $name] slack_$side]
    if {abs($path_slack - $slack) < 0.005} {
      dict set registers $name $slack
    }
    if {[dict size $registers] >= $count} {
      break
    }
  }
  set worst [concat $worst $registers]

  set lines {}
  foreach {name slack} $worst {
    lappend lines [format "own\t%s\t%.2f\t%d\t%s\t%.2f\t%s" $name $slack {*}[path_facts $name $side] \
      {*}[like_for_like $name $side $slack $refs]]
  }
  if {$given ne ""} {
    set channel [open $given]
    foreach line [split [string trim [read $channel]] \n] {
      set name [lindex [split $line \t] 1]
      set slack [get_property [end_object $name] slack_$side]
      if {$slack eq "" || abs($slack) > 1e20} {
        error "end $name has no $side slack here"
      }
      lappend lines [format "given\t%s\t%.2f\t%d\t%s\t%.2f\t%s" $name $slack {*}[path_facts $name $side] \
        {*}[like_for_like $name $side $slack $refs]]
    }
    close $channel
  }
  set channel [open $path w]
  puts $channel [join $lines \n]
  close $channel
  puts "Wrote [llength $lines] ends to $path"
}
